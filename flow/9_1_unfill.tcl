# ==========================================================================
# 9_1_unfill.tcl
# Fill removed from the released layout
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(AME_SPARE_START)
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
puts "spare unfill: $before fill and decap cells removed, $left left"
if {$left} {
    exit 1
}

write_db $build_dir/9_1_unfill.odb
