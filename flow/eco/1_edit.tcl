set platform $env(FLOW_HOME)/platforms/asap7
set eco_dir $env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir
set_thread_count $env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $env(SLICE_LEF)
read_db $env(ECO_START_DB)
set block [ord::get_db_block]

# START
# The database must hold the 1.1 release's components, masters and places, as its DEF shows.
write_def $eco_dir/0_start.def
if {[catch {exec python3 flow/eco/fingerprint.py $eco_dir/0_start.def --compare $env(ECO_FINGERPRINT)} result]} {
    error "1_edit: $result"
}
puts "1_edit: $result"

# A DEF holds no core area, and its rows leave out the slices, so the core is kept for the finish stage.
set core [$block getCoreArea]
set core_file [open $eco_dir/core_area.txt w]
puts $core_file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $core_file

# ADDRESS DECODE ON SPARE CELLS
# The routed flops are scan flops with only QN, so each phase register gives its complement, and the
# true address bits come from the inverters that feed the held address. Group 19 lies beside the front
# end and takes the upper address bits and the final gate. Group 18, 70 um south in the same channel,
# takes the low word decode. Bits 0 and 1 have three loads there, more than the inverters beside the
# flops can drive over that distance at SS, so group 18 inverts them from the flops itself. The OAI21
# serves as a NAND2, with A2 left on its tie.
#   phase_address[i]: true _08882_ to _08891_ (bits 0 to 9), complement _03154_ to _03163_
#   phase_write: complement _03384_; phase_word: complement _03364_
set decode {
    spare_18_nor2_0  {A _08885_ B _08884_ Y map_address_3_2_clear}
    spare_18_inv_0   {A _03155_ Y map_address_1}
    spare_18_inv_1   {A _03154_ Y map_address_0}
    spare_18_nor2_1  {A map_address_1 B map_address_0 Y map_address_1_0_clear}
    spare_18_nand2_0 {A _03156_ B map_address_1 Y map_nibble_0_to_7_mapped}
    spare_18_aoi21_0 {A1 map_address_1 A2 map_address_0 B _08884_ Y map_nibble_8_to_10_mapped}
    spare_18_mux_0   {A1 _03157_ A2 map_nibble_0_to_7_mapped B1 _08885_ B2 map_nibble_8_to_10_mapped Y map_low_word_mapped}
    spare_18_aoi22_0 {A1 map_address_3_2_clear A2 map_address_1_0_clear B1 _03384_ B2 map_low_word_mapped Y map_low_word_refused_n}
    spare_19_nand2_0 {A _03162_ B _03163_ Y map_address_9_8_set}
    spare_19_nand2_1 {A _03159_ B _03161_ Y map_address_7_5_set}
    spare_19_nor2_0  {A map_address_9_8_set B map_address_7_5_set Y map_address_9_5_clear}
    spare_19_nor2_1  {A _08886_ B _03364_ Y map_word_address_4_clear}
    spare_19_oai21_0 {A1 map_address_9_5_clear B map_word_address_4_clear Y map_word_outside_map}
    spare_19_mux_0   {A1 _03160_ A2 map_low_word_refused_n B1 map_word_outside_map B2 map_word_outside_map Y map_word_ok_n}
}

# CUT
# The inverter that gives phase_word to the issue and error logic takes the decoded word instead, so
# both follow the map. The flop's own hold path and the scan chain stay on phase_word.
set cut {_10158_ A _03364_ map_word_ok_n}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        lappend ::created_nets $name
    }
    return $net
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "1_edit: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "1_edit: $inst_name has no pin $pin"
    }
    # The spares and their tie nets are dont_touch from the flow, which is lifted for the move alone.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net [eco_net $net_name]
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend ::touched_nets $net_name
}

set created_nets {}
set touched_nets {}
set used_cells {}
dict for {inst_name pins} $decode {
    if {![string match spare_* $inst_name]} {
        error "1_edit: $inst_name is not a spare cell"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "1_edit: no spare cell $inst_name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "1_edit: $inst_name is in use already"
        }
    }
    dict for {pin net_name} $pins {
        eco_connect $inst_name $pin $net_name
    }
    lappend used_cells "$inst_name [[$inst getMaster] getName]"
}

lassign $cut cut_inst cut_pin cut_from cut_to
set cut_iterm [[$block findInst $cut_inst] findITerm $cut_pin]
if {[[$cut_iterm getNet] getName] ne $cut_from} {
    error "1_edit: $cut_inst/$cut_pin is not on $cut_from"
}
eco_connect $cut_inst $cut_pin $cut_to

# Every new net has one driver and a load, and every used spare has its output on a new net.
foreach name $created_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} {
        error "1_edit: net $name has $drivers drivers and $loads loads"
    }
}

# The edited nets lose their wires, and only they are routed again.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# SPARE RECORD
set record [open $report_dir/spare_cells.txt w]
puts $record "used"
foreach line $used_cells {
    puts $record "  $line"
}
puts $record "left"
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_(.*)$} [$inst getName] -> group kind]} {
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free && $kind ne "tie"} {
            dict lappend groups $group [$inst getName]
        }
    }
}
foreach group [lsort [dict keys $groups]] {
    puts $record "  $group [llength [dict get $groups $group]] [lsort [dict get $groups $group]]"
}
close $record

set listing [open $eco_dir/touched_nets.txt w]
puts $listing [join $touched_nets \n]
close $listing

write_db $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
puts "1_edit: [llength $used_cells] spare cells used, [llength $created_nets] nets created, [llength $touched_nets] nets to route"
