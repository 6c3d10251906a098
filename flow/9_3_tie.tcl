# ==========================================================================
# 9_3_tie.tcl
# Spare inputs tied low and spares held
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/9_2_place.odb
set block [ord::get_db_block]

# Each cluster's tie cell drives every input of its spares, the flop's
# clock, data and scan pins included, so that no spare joins the clock
# tree or a scan chain. Outputs stay open.
set ties 0
set tied 0
foreach tie [$block getInsts] {
    set name [$tie getName]
    if {![regexp {^(spare_[0-9]+)_tie$} $name -> cluster]} {
        continue
    }
    set net [odb::dbNet_create $block ${cluster}_low]
    [$tie findITerm L] connect $net
    foreach inst [$block getInsts] {
        if {![string match ${cluster}_* [$inst getName]] || $inst eq $tie} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                $iterm connect $net
                incr tied
            }
        }
    }
    incr ties
}

# The spares, their ties and the tie nets are kept from every later
# repair, resize or buffering
set held 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect
puts "spare tie: $tied inputs on $ties tie cells, $held cells held"
if {!$ties || !$tied} {
    exit 1
}

write_db $build_dir/9_3_tie.odb
