# HOLD BUFFERS BY PLACE
# Each chain of hold buffers, counted by what drives its head and what its
# tail reaches, in the routed database of one level.
read_db $::env(BUILD)/final.odb
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc net_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" && [$iterm isOutputSignal]} { return [$iterm getNet] }
        if {$direction eq "in" && [$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc master_of {inst} {
    regsub {_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] {} name
    return $name
}

# Kind of a chain's head: port, port buffer, register, slice, macro or logic.
proc driver_kind {net} {
    foreach bterm [$net getBTerms] { return port }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]]} { return "port (buffered)" }
        if {[[$inst getMaster] isBlock]} { return [string map {fsync_ {} thermal_droop_ {}} [master_of $inst]] }
        if {[[$inst getMaster] isSequential]} { return register }
        return logic
    }
    return none
}

# Kinds of the loads behind a chain, and its length.
proc chain_loads {net} {
    set length 0
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            lassign [chain_loads [net_of $inst out]] more more_kinds
            incr length [expr {$more + 1}]
            lappend kinds {*}$more_kinds
        } elseif {[[$inst getMaster] isBlock]} {
            lappend kinds [string map {fsync_ {} thermal_droop_ {}} [master_of $inst]]
        } elseif {[[$inst getMaster] isSequential]} {
            set pin [[$iterm getMTerm] getName]
            lappend kinds [expr {$pin eq "SI" ? "scan input" : "register"}]
        } else {
            lappend kinds logic
        }
    }
    foreach bterm [$net getBTerms] { lappend kinds port }
    return [list $length [lsort -unique $kinds]]
}

# CHAINS
set buffers 0
set classes [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    set input [net_of $inst in]
    set head 1
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set head 0 }
    }
    if {!$head} continue
    lassign [chain_loads [net_of $inst out]] length kinds
    set class "[driver_kind $input] -> [join $kinds {, }]"
    dict update classes $class entry {
        if {![info exists entry]} { set entry {0 0} }
        lassign $entry chains total
        set entry [list [incr chains] [incr total [expr {$length + 1}]]]
    }
}

# REPORT
set counted 0
set out [open $::env(BUILD)/hold_buffers.txt w]
puts $out [format "%-60s %8s %8s" "from -> to" chains buffers]
set rows {}
dict for {class entry} $classes { lappend rows [list $class {*}$entry] }
foreach row [lsort -integer -decreasing -index 2 $rows] {
    lassign $row class chains total
    incr counted $total
    puts $out [format "%-60s %8d %8d" $class $chains $total]
}
puts $out [format "%-60s %8s %8d" total "" $buffers]
close $out
if {$counted != $buffers} {
    error "hold_buffers: chains hold $counted buffers of $buffers"
}
