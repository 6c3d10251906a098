# ==========================================================================
# 11_2_unfill.tcl
# Fill removed from the patched layout
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/11_1_patch.odb
set block [ord::get_db_block]

proc count_fill {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

set before [count_fill $block]
remove_fillers
set left [count_fill $block]
puts "eco unfill: $before fill and decap cells removed, $left left"
if {$left} {
    exit 1
}

write_db $build_dir/11_2_unfill.odb
