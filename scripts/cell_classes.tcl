# ---------------------------------------------------------------------------
# cell_classes.tcl
# Placed cells of a level counted by class
# ---------------------------------------------------------------------------

set db_file $::env(CLASSES_DB)
if {![file readable $db_file]} {
    puts "cell_classes: FAIL $db_file does not exist or cannot be read"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# The first rule that matches decides. Hold buffers and clock tree cells are
# told by the names that the flow gives them, the rest by their master. The
# RTL has flops named hold_*, so a hold buffer is hold and a number.
set instance_rules {
    hold    {^hold[0-9]+$}
    clock   {^(clkbuf|clkload|clksplit|clktap|clktrunk|clkspine|clkpad|delaybuf|clock_root_delay|cfg_clock_delay)}
}
set master_rules {
    clock   {sg13g2_lgcp* sg13g2_slgcp*}
    tie     {sg13g2_tie*}
    flop    {sg13g2_*df*}
    latch   {sg13g2_dlh* sg13g2_dll*}
    buffer  {sg13g2_buf* sg13g2_inv* sg13g2_dlygate*}
    antenna {sg13g2_antenna*}
}
set class_order {flop latch logic buffer tie hold clock antenna fill macro}
set class_title {
    flop    "flops (scan)"
    latch   "latches"
    logic   "logic"
    buffer  "buffers, inverters, delay"
    tie     "tie cells"
    hold    "hold buffers (hold*)"
    clock   "clock tree and clock gates"
    antenna "antenna diodes"
    fill    "fill and decap"
    macro   "macros"
}

proc class_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    if {[$master isFiller]} { return fill }
    foreach {class pattern} $::instance_rules {
        if {[regexp $pattern [$inst getName]]} { return $class }
    }
    foreach {class patterns} $::master_rules {
        foreach pattern $patterns {
            if {[string match $pattern [$master getName]]} { return $class }
        }
    }
    return logic
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------

foreach class $class_order {
    set count($class) 0
    set area($class)  0.0
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [class_of $inst]
    incr count($class)
    set area($class) [expr {$area($class) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {$class eq "flop" && [string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    }
}

# Shares are of the standard-cell area without fill, decap and diodes.
set cells 0
set cell_area 0.0
foreach class $class_order {
    if {$class in {antenna fill macro}} continue
    incr cells $count($class)
    set cell_area [expr {$cell_area + $area($class)}]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

puts [format "cell_classes: %s (%s)" [$block getName] $db_file]
puts [format "%-30s %9s %13s %7s" class cells "area (um2)" share]
foreach class $class_order {
    set share ""
    if {$class ni {antenna fill macro}} {
        set share [format "%.2f%%" [expr {100.0 * $area($class) / $cell_area}]]
    }
    puts [format "%-30s %9d %13.1f %7s" [dict get $class_title $class] $count($class) $area($class) $share]
}
puts [format "%-30s %9d %13.1f %7s" "standard cells" $cells $cell_area "100%"]
puts [format "cell_classes: %d of %d flops are scan flops" $scan_flops $count(flop)]
