# ---------------------------------------------------------------------------
# views_lef.tcl  Block outline and pins from an abstract or database
# ---------------------------------------------------------------------------
# Prints one "macro" line and one "pin" line a pin, for views_readback.py.
# An abstract is read after the tech LEF alone into an empty design.
proc layers_of {shapes} {
    set names {}
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} {
            lappend names [$layer getName]
        }
    }
    return [lsort -unique $names]
}

if {[catch {
    set source $::env(VIEWS_LEF_SOURCE)
    set tech_lef $::env(TECH_LEF)
    if {![file isfile $source]} {
        error "no file $source"
    }

    # ---- Abstract ----------------------------------------------------------
    if {[file extension $source] eq ".lef"} {
        read_lef $tech_lef
        read_lef $source
        set masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                lappend masters $master
            }
        }
        if {[llength $masters] != 1} {
            error "$source holds [llength $masters] macros, expected 1"
        }
        set master [lindex $masters 0]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "macro %s %s %.4f %.4f" [$master getName] [$master getType] \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
            puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [layers_of $shapes]"
        }

    # ---- Database ----------------------------------------------------------
    } else {
        if {[file extension $source] eq ".odb"} {
            read_db $source
        } else {
            read_lef $tech_lef
            read_def $source
        }
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        puts [format "macro %s BLOCK %.4f %.4f" [$block getName] \
            [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
        foreach bterm [$block getBTerms] {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                lappend shapes {*}[$bpin getBoxes]
            }
            puts "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [layers_of $shapes]"
        }
    }
} message]} {
    puts "views_lef: FAIL $message"
    exit 1
}
puts "views_lef: done"
exit 0
