# Slice port budgets as built

# Pick the corner
# Sign-off names the corner's role in SIGNOFF_ROLE. A session of your own must
# set slice_budget_corner to slow, typical or fast, because the budgets differ
# by corner and no default would be right for all of them.
if {[info exists ::SIGNOFF_ROLE] && [info exists ::slice_budget_corner] && $::SIGNOFF_ROLE ne $::slice_budget_corner} {
    error "SIGNOFF_ROLE is $::SIGNOFF_ROLE but slice_budget_corner is $::slice_budget_corner"
}
if {[info exists ::SIGNOFF_ROLE]} {
    set budget_corner $::SIGNOFF_ROLE
} elseif {[info exists ::slice_budget_corner]} {
    set budget_corner $::slice_budget_corner
} else {
    error "set slice_budget_corner to slow, typical or fast before reading the slice's as-built constraints"
}
if {$budget_corner ni {slow typical fast}} { error "no slice budgets for the corner $budget_corner" }

# Take the slow corner's -max and the fast corner's -min at typical
set budget_max_corner [expr {$budget_corner eq "typical" ? "slow" : $budget_corner}]
set budget_min_corner [expr {$budget_corner eq "typical" ? "fast" : $budget_corner}]

# Read the budgets
if {![info exists ::slice_budget_file]} { set ::slice_budget_file [file join $handoff_dir mfd_slice.built_budgets.tcl] }
set slice_budget {}
source $::slice_budget_file
foreach corner [list $budget_max_corner $budget_min_corner] {
    if {![dict exists $slice_budget $budget_mode $corner]} { error "$::slice_budget_file has no budgets for $budget_mode at $corner" }
}

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Count from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Apply each port group's budget
set budgeted {}
dict for {group entry} [dict get $slice_budget $budget_mode $budget_max_corner] {
    lassign $entry direction budget_max
    lassign [dict get $slice_budget $budget_mode $budget_min_corner $group] - - budget_min
    set ports [get_ports $group]
    set_${direction}_delay {*}$outside -max $budget_max $ports
    set_${direction}_delay {*}$outside -min $budget_min $ports
    foreach port $ports { dict set budgeted [get_full_name $port] 1 }
}

# Check that every signal port has a budget
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ne "clk" && [get_property $port direction] in {input output} && ![dict exists $budgeted $name]} {
        error "$name has no budget in $::slice_budget_file"
    }
}
