# Scan flip-flops of sic

read_db $::env(PNR_DIR)/2_floorplan.odb
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
set block [ord::get_db_block]

proc has_pins {master names} {
    foreach name $names {
        if {[$master findMTerm $name] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc count_flops {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[has_pins $master {CLK D}]} {
            dict incr counts [$master getName]
        }
    }
    return $counts
}

puts "Flip-flops before: [count_flops $block]"

# Replace every flip-flop by its scan twin
# scan_replace crashes on this kit on a cell whose supply pins are connected,
# so the flops are taken off the supplies first and put back after.
foreach inst [$block getInsts] {
    if {[has_pins [$inst getMaster] {CLK D}]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
    }
}
scan_replace

# Hold each flip-flop on its own output until the chains are stitched
# The test enable goes to scan_en now, so that placement and repair see its
# real fanout. The scan input takes the flop's own Q, which the stitching
# later replaces by the previous flop of its chain.
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "sic has no scan_en port"
}
set scan_en [$scan_en_port getNet]
set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![has_pins $master {CLK D SCD SCE}]} {
        continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_en
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] eq "NULL"} {
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set output [$inst findITerm Q_N]
        }
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_hold"]
        }
        $scan_data connect [$output getNet]
        incr held
    }
}
puts "Scan inputs held on their own output: $held"

# Stop on a flip-flop that is not a scan flip-flop
set counts [count_flops $block]
puts "Flip-flops after: $counts"
dict for {name count} $counts {
    if {![has_pins [[ord::get_db] findMaster $name] {SCD SCE}]} {
        error "$count flip-flops of $name have no scan twin"
    }
}

# Connect the new masters' supply pins
global_connect

write_db $::env(PNR_DIR)/2_1_scan.odb
