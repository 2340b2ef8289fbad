proc centre_view {view copy} {
    set source [open $view]
    set text [read $source]
    close $source
    set pin_start [string first {pin("clk_core")} $text]
    if {$pin_start < 0} {
        error "centre_view: $view has no clk_core pin"
    }

    # The rise and fall tables of each clock tree path, by their place in the text.
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $pin_start]
        if {$at < 0} {
            error "centre_view: $view has no $kind on clk_core"
        }
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {cell_EDGE\(\w+\)\s*\{\s*values\("([^"]+)"\)}]
            if {![regexp -start $at -indices $pattern $text -> span]} {
                error "centre_view: $view has no $edge table for $kind"
            }
            dict set tables $kind $edge $span
        }
    }

    set edits {}
    foreach edge {rise fall} {
        set low_span [dict get $tables min_clock_tree_path $edge]
        set high_span [dict get $tables max_clock_tree_path $edge]
        set low [split [string range $text {*}$low_span] ,]
        set high [split [string range $text {*}$high_span] ,]
        if {[llength $low] != [llength $high]} {
            error "centre_view: the $edge tables of $view differ in size"
        }
        set mean [join [lmap a $low b $high {format %.2f [expr {($a + $b) / 2.0}]}] ,]
        lappend edits [list {*}$low_span $mean] [list {*}$high_span $mean]
    }
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last values
        set text [string replace $text $first $last $values]
    }
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
}

# SLICE VIEWS FOR THE TREE
# The tree builder balances the top flops against the latest register of each slice, which the slice
# view gives as the max_clock_tree_path of clk_core. The copies give both clock tree paths their mean,
# so that the top flops are balanced to the middle of the slice trees. Timing does not read these arcs.
set centre_dir $env(TOP_BUILD)/views
file mkdir $centre_dir
foreach name {SLICE_LIB SLICE_FAST_LIB} {
    set copy $centre_dir/[file rootname [file tail $env($name)]]_centre.lib
    centre_view $env($name) $copy
    set env($name) [file normalize $copy]
}
