# The figures by which a written SDC is compared with its source, in one scene: the worst slack of each path group, of
# the paths from every input and to every output, and of the paths through each macro's outputs (which carry its own
# derates), late and early, in ps. A macro is any instance of a cell outside the kit's standard cells. A key without a
# path is left out.
proc constraint_figures {scene} {
    set figures {}
    foreach side {max min} {
        foreach group [lsort [sta::path_group_names]] {
            if {$group ne "unconstrained"} {
                set ends [find_timing_paths -path_delay $side -scenes $scene -path_group [list $group] \
                    -group_path_count 1]
                figure $ends [list group $group $side]
            }
        }
        foreach port [all_inputs] {
            figure [find_timing_paths -from $port -path_delay $side -scenes $scene -group_path_count 1] \
                [list input [get_full_name $port] $side]
        }
        foreach port [all_outputs] {
            figure [find_timing_paths -to $port -path_delay $side -scenes $scene -group_path_count 1] \
                [list output [get_full_name $port] $side]
        }
        foreach macro [get_cells -hierarchical -filter "ref_name !~ *_ASAP7_75t_*"] {
            set pins [get_pins -of_objects $macro -filter "direction == output"]
            if {[llength $pins]} {
                figure [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1] \
                    [list macro [get_full_name $macro] $side]
            }
        }
    }
    return $figures
}

proc figure {ends key} {
    upvar figures figures
    if {[llength $ends]} {
        dict set figures $key [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
}
