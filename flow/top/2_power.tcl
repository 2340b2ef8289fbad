source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/1_floorplan.odb
read_checked_sdc constraints/vdtlb_top.sdc

# TAPS
# Row pieces under 14 um are dropped, which clears the plain channels and keeps the 15 um rows of the
# centre channel, so every row that can hold a cell gets taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 0.54 -row_min_width 14

# SUPPLY NETS
# The connection rules are kept in the database from the floorplan, and now reach the taps too.
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect
check_supplies 2_power

# CORE GRID
# Rails on M1 and M2 follow the rows of the spine and the centre channel, with M5 and M6 straps over
# them. M7 runs north to south over the whole core and meets the M6 supply pins of every slice. M8 and M9
# form the mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# The M7 straps stop at the core edge. Taken to the die edge, they covered 13 of the north ports on M7,
# which the router could then not reach. They repeat every 5.4 um, which matches the pitch of the slice's
# M6 supply pins and gives each slice twice the V6 and V7 stacks of a 10.8 um pitch.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.7

# The M8 and M9 straps repeat every 10 um with VDD and VSS 5 um apart. Each rail has bumps on a 50 um
# pitch, VSS offset by 25 um in both directions, so every bump centre lies on a strap of its own net.
# The straps are 1.8 um wide, under the 2 um that the layers allow, because the mesh carried most of
# the drop from the bumps to the slices at 1.6 um.
set bump_pitch 50.0
set bump_first 25.0
set mesh_pitch 10.0
set mesh_width 1.8
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core_bottom [expr {[$core yMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set m9_offset [expr {fmod($bump_first - $core_left, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_first - $core_bottom, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch break the cut spacing rule of the kit, and V8 cuts break the wire check
# of the GDS, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slice -macro -cells vdtlb_slice -grid_over_boundary -voltage_domains CORE -halo 0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.08

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# Sign-off feeds each rail at its bumps. Each 16 um bump lands on one M9 strap of its net, which is
# given as five points along the strap under the bump.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die_height [expr {[$die yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set bump_half 8.0
set sources [open $report_dir/bump_sources.toml w]
foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2}]] {
    set points {}
    set bumps 0
    for {set x [expr {$bump_first + $shift}]} {$x + $bump_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$bump_first + $shift}]} {$y + $bump_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            incr bumps
            foreach step {-6 -3 0 3 6} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "power: $bumps bumps on $net"
}
close $sources

# OUTPUT
write_db $build_dir/2_power.odb
write_def $build_dir/2_power.def
