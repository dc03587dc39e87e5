# SPEED GRADES
# Periods, setup uncertainty (3% of each period) and the crossing bound of one core period, in ps. A grade's
# own mode files set grade before they source the mode, and without it the 1.0 GHz grade applies.
if {![info exists grade]} {
    set grade 1g0
}

switch $grade {
    1g0 {
        set core_period 1000
        set core_uncertainty 30
        set lane_uncertainty 60
        set prot_uncertainty 120
        set hclk_period 5000
    }
    1g1 {
        set core_period 909
        set core_uncertainty 28
        set lane_uncertainty 55
        set prot_uncertainty 110
        # At 5.0 ns, hclk would have no common period with a 909 ps core clock, so the timer could not
        # judge the paths between them. Five core periods is tighter than 5.0 ns and keeps one.
        set hclk_period 4545
    }
    default {
        error "unknown speed grade $grade"
    }
}

set hclk_uncertainty 150
set crossing_bound $core_period
set half_core_period [expr {$core_period / 2.0}]

# The timer judges the paths between two clocks only over a common period.
if {fmod($hclk_period, $core_period) != 0} {
    error "hclk period $hclk_period ps has no common period with the core period $core_period ps"
}
