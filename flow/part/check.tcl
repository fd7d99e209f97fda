# Constraint, macro and supply checks on the globally placed partition
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build_dir/3_1_global.odb
read_constraints $project_root/sdc/polar_part.sdc
relax_test_pins

set block [ord::get_db_block]
set failures {}

# Constraints
# check_setup lists unconstrained endpoints, unclocked registers, loops
# and missing delays, and says nothing on a clean design.
utl::redirectStringBegin
check_setup -verbose
set findings [string trim [utl::redirectStringEnd]]
if {$findings ne ""} {
    puts $findings
    lappend failures "check_setup reports findings"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
            [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "$name stands on row [$row getName]"
            break
        }
    }
}

# Supplies
# check_power_grid stops on a net that has unconnected instances or
# floating shapes. global_connect must also have reached every pin.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL: $failure"
    }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed: [llength $macros] macros, constraints and supplies"
