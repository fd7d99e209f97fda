# Stand-alone constraints of one mode for hand-off
source $::env(PROJECT_ROOT)/flow/setup.tcl
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# Final layout at every corner
if {$design eq "polar_top"} {
    foreach corner $corners {
        read_liberty -corner $corner $::env(PART_VIEWS)/polar_part_$corner.lib
    }
}
read_db $build_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $handoff_dir/${design}_$corner.spef
}

# Mode constraints as sign-off reads them
set ::clock_tree_built 1
set sdc_file $project_root/sdc/${design}_$mode.sdc
read_constraints $sdc_file

# Mode file with its includes in line
# The sign-off kit's procedures are left out, so only the mode's own
# files and the project's base constraints may be sourced.
proc inline_sdc {file} {
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            append text [inline_sdc [file join [file dirname $file] $name]]
        } elseif {[regexp {^\s*source\s+/opt/signoff/sdc.tcl\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*source\s} $line]} {
            error "$file: cannot place in line: $line"
        } else {
            append text $line\n
        }
    }
    return $text
}
set text [regsub -all {\n{3,}} [inline_sdc $sdc_file] "\n\n"]
if {[regexp {mean_clock_arrival} $text]} {
    error "$sdc_file uses mean_clock_arrival, which has no stand-alone form here"
}

# Budget references
# Each port budget counts from the register whose clock arrival lies
# nearest the mean at every corner. With all three corners loaded,
# at_mean_arrival picks one register that serves them all, and its name
# goes into the file in place of the call.
# In shift, scan_en and test_mode hold the clock gates open, and OpenSTA
# passes no edge through an ICG whose enable is held at 1, so the gated
# registers would drop out of the mean. Sign-off times them, and no clock
# passes a test-mode mux here, so both pins are set free while choosing.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach clock [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \w+\]} $text]] {
    regexp {\[at_mean_arrival (\w+)\]} $clock -> name
    set words [at_mean_arrival $name]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "$name has no propagated arrival at its registers"
    }
    set pin [lindex $words end]
    set pin_name [get_full_name $pin]
    set found [get_pins $pin_name]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
        error "reference pin $pin_name of $name cannot be found by name"
    }
    set reference "\[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"
    set text [string map [list $clock $reference] $text]

    lassign [::clock_arrival::measure $name] - latencies means
    set offsets {}
    dict for {corner mean} $means {
        set latency [dict get $latencies $pin $corner]
        lappend offsets [format "%s %+.1f ps" $corner [expr {($latency - $mean) * 1e12}]]
    }
    puts "$mode: $name budgets count from $pin_name, against the mean: [join $offsets {, }]"
}

set out [open $handoff_dir/${design}_$mode.sdc w]
puts $out "# $design $mode mode, written by flow/handoff.tcl from sdc/[file tail $sdc_file] on the final layout"
puts -nonewline $out $text
close $out
