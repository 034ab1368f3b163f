# ==============================================================================
# check_scan_paths.tcl - scan enable and scan data structure of a netlist
# ==============================================================================

# Environment: CHECK_NETLIST, CHECK_DESIGN (its top module), and optionally
# CHECK_LIBERTY, the views of hardened blocks in it. The kit's slow-corner cells
# and SRAMs are always read.

source [file join [file dirname [info script]] check_report.tcl]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {CHECK_NETLIST CHECK_DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_scan_paths: $name is not set"
        exit 2
    }
}
set netlist $::env(CHECK_NETLIST)
set design  $::env(CHECK_DESIGN)

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                    SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libraries $kit/asap7sc7p5t_[format $family $flavour]
    }
}
lappend libraries $kit/fakeram_256x64.lib $kit/fakeram7_256x256.lib
if {[info exists ::env(CHECK_LIBERTY)]} {
    lappend libraries {*}$::env(CHECK_LIBERTY)
}
foreach file [concat $libraries [list $netlist]] {
    if {![file exists $file]} {
        puts "check_scan_paths: $file does not exist"
        exit 2
    }
}

# The kit's Liberty warns of timing groups on output pins, and fill, decap
# and tap cells, which have no Liberty and no signal pin, become black boxes
suppress_msg 198 1212
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $design} linked] || !$linked} {
    puts "check_scan_paths: $design does not link from $netlist"
    exit 2
}
puts "check_scan_paths: $design from $netlist"

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc pin_net {pin} {
    if {[$pin is_top_level_port]} {
        return [[$pin term] net]
    }
    return [$pin net]
}

proc describe {pin} {
    if {[$pin is_top_level_port]} {
        return "port [get_full_name $pin]"
    }
    set cell [[$pin instance] liberty_cell]
    set master [expr {$cell eq "NULL" ? "no Liberty" : [$cell name]}]
    return "[get_full_name $pin] ($master)"
}

proc only_driver {net} {
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [lindex $drivers 0]
}

# Kind of an instance: buffer, inverter, scan (a scan flop), block (a hardened
# block with scan ports) or other
proc kind {instance} {
    global kinds
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
        return other
    }
    set name [$cell name]
    if {![info exists kinds($name)]} {
        if {[$cell is_buffer]} {
            set kinds($name) buffer
        } elseif {[$cell is_inverter]} {
            set kinds($name) inverter
        } elseif {[$cell find_liberty_port SE] ne "NULL" && [$cell find_liberty_port SI] ne "NULL"} {
            set kinds($name) scan
        } elseif {[$cell find_liberty_port scan_en] ne "NULL"} {
            set kinds($name) block
        } else {
            set kinds($name) other
        }
    }
    return $kinds($name)
}

proc input_pin {instance} {
    return [get_pins -of_objects $instance -filter "direction == input"]
}

proc output_pin {instance} {
    return [get_pins -of_objects $instance -filter "direction == output"]
}

# ------------------------------------------------------------------------------
# Scan flops and blocks
# ------------------------------------------------------------------------------

set scan_flops {}
set blocks {}
foreach instance [get_cells -hierarchical *] {
    switch [kind $instance] {
        scan  { lappend scan_flops $instance }
        block { lappend blocks $instance }
    }
}
if {[llength $scan_flops] == 0} {
    fail scan_flops "$design holds no scan flop"
}
puts "note: scan flops [llength $scan_flops], blocks with scan ports [llength $blocks]"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The next state of each scan flop cell in use is read from its Liberty and
# evaluated for every value of D and SI. SE low must pass D and ignore SI, and
# SE high must pass SI, so that SE and SI are indeed the mux's pins.
proc next_state {cell} {
    set file [get_property $cell filename]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "cell ([get_name $cell])" $text]
    if {$start < 0} {
        return ""
    }
    set end [string first "cell (" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    if {![regexp -start $start -indices {next_state\s*:\s*"([^"]*)"} $text -> range]
        || [lindex $range 0] > $end} {
        return ""
    }
    return [string range $text {*}$range]
}

proc evaluate {function values} {
    set expression [string map {* && + || & && | ||} $function]
    foreach {pin value} $values {
        regsub -all "\\m$pin\\M" $expression $value expression
    }
    if {[regexp {[A-Za-z_']} $expression]} {
        return ""
    }
    return [expr $expression]
}

set cells {}
foreach flop $scan_flops {
    dict set cells [get_name [get_lib_cells -of_objects $flop]] [get_lib_cells -of_objects $flop]
}
foreach name [lsort [dict keys $cells]] {
    set function [next_state [dict get $cells $name]]
    if {$function eq ""} {
        fail function/$name "no next_state found in its Liberty"
        continue
    }
    set faults {}
    foreach d {0 1} {
        set low0  [evaluate $function [list SE 0 D $d SI 0]]
        set low1  [evaluate $function [list SE 0 D $d SI 1]]
        set high0 [evaluate $function [list SE 1 D $d SI 0]]
        set high1 [evaluate $function [list SE 1 D $d SI 1]]
        if {"" in [list $low0 $low1 $high0 $high1]} {
            lappend faults "next_state \"$function\" names more than D, SE and SI"
            break
        }
        if {$low0 != $low1} {
            lappend faults "with SE low and D $d the next state follows SI"
        }
        if {$high0 == $high1} {
            lappend faults "with SE high and D $d the next state ignores SI"
        }
    }
    if {[evaluate $function {SE 0 D 0 SI 0}] == [evaluate $function {SE 0 D 1 SI 0}]} {
        lappend faults "with SE low the next state ignores D"
    }
    if {[llength $faults]} {
        fail function/$name [join [lsort -unique $faults] "; "]
    } else {
        puts "pass function/$name: next_state \"$function\", SE low takes D and ignores SI"
    }
}

# ------------------------------------------------------------------------------
# Enable
# ------------------------------------------------------------------------------

# Every SE pin, and every block's scan_en pin, must be driven from the scan_en
# port through buffers and inverters of even parity, so that scan_en at 0 holds
# them all low. Parity of the path from scan_en to a net, or an error text, is
# kept by net, since the enable tree is shared.
proc enable_parity {net} {
    global enable_parity_of
    set key [get_full_name $net]
    if {[info exists enable_parity_of($key)]} {
        return $enable_parity_of($key)
    }
    set driver [only_driver $net]
    if {$driver eq ""} {
        set result [list error "net [get_full_name $net] has [llength [sta::net_driver_pins $net]] drivers"]
    } elseif {[$driver is_top_level_port]} {
        if {[get_full_name $driver] eq "scan_en"} {
            set result [list 0 0]
        } else {
            set result [list error "driven from port [get_full_name $driver]"]
        }
    } else {
        set instance [$driver instance]
        set kind [kind $instance]
        if {$kind ni {buffer inverter}} {
            set result [list error "driven by [describe $driver]"]
        } else {
            set result [enable_parity [pin_net [input_pin $instance]]]
            if {[lindex $result 0] ne "error"} {
                lassign $result parity depth
                set result [list [expr {$kind eq "inverter" ? 1 - $parity : $parity}] [expr {$depth + 1}]]
            }
        }
    }
    set enable_parity_of($key) $result
    return $result
}

set enable_pins {}
foreach flop $scan_flops {
    lappend enable_pins [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
}
foreach block $blocks {
    lappend enable_pins [get_pins -of_objects $block -filter "lib_pin_name == scan_en"]
}
set faults {}
set deepest 0
foreach pin $enable_pins {
    set net [$pin net]
    if {$net eq "NULL"} {
        lappend faults "[get_full_name $pin] is unconnected"
        continue
    }
    lassign [enable_parity $net] parity depth
    if {$parity eq "error"} {
        lappend faults "[get_full_name $pin] $depth"
    } elseif {$parity != 0} {
        lappend faults "[get_full_name $pin] is scan_en inverted, through $depth cells"
    } else {
        set deepest [expr {max($deepest, $depth)}]
    }
}
if {[llength $faults]} {
    fail enable "[llength $faults] of [llength $enable_pins] enable pins not held by scan_en: [listed $faults]"
} else {
    puts "pass enable: [llength $enable_pins] enable pins ([llength $scan_flops] SE, [llength $blocks] block scan_en) follow scan_en at even parity, at most $deepest cells deep"
}

# ------------------------------------------------------------------------------
# Scan data
# ------------------------------------------------------------------------------

# A scan_in port must reach SI pins, or a block's scan_in, through buffers that
# drive nothing else, and every SI pin must be fed through buffers alone. Loads
# of a net that are not scan inputs, through buffers, are listed by pin.
proc foreign_loads {net} {
    global foreign_of reached
    set key [get_full_name $net]
    if {[info exists foreign_of($key)]} {
        return $foreign_of($key)
    }
    set result {}
    foreach load [sta::net_load_pins $net] {
        if {[$load is_top_level_port]} {
            lappend result [describe $load]
            continue
        }
        set instance [$load instance]
        set port [get_property $load lib_pin_name]
        switch [kind $instance] {
            scan {
                if {$port eq "SI"} {
                    incr reached
                } else {
                    lappend result [describe $load]
                }
            }
            block {
                if {[string match scan_in* $port]} {
                    incr reached
                } else {
                    lappend result [describe $load]
                }
            }
            buffer {
                lappend result {*}[foreign_loads [pin_net [output_pin $instance]]]
            }
            default {
                lappend result [describe $load]
            }
        }
    }
    set foreign_of($key) $result
    return $result
}

# scan_in ports
set faults {}
set ports [get_ports -quiet scan_in*]
foreach port $ports {
    set pin [sta::get_port_pin $port]
    set net [pin_net $pin]
    set reached 0
    set foreign [expr {$net eq "NULL" ? {} : [foreign_loads $net]}]
    if {[llength $foreign]} {
        lappend faults "[get_full_name $port] reaches [listed $foreign]"
    } elseif {$reached == 0} {
        lappend faults "[get_full_name $port] reaches no scan input"
    }
}
if {[llength $ports] == 0} {
    fail data/scan_in "$design has no scan_in port"
} elseif {[llength $faults]} {
    fail data/scan_in "[llength $faults] of [llength $ports] ports: [listed $faults]"
} else {
    puts "pass data/scan_in: [llength $ports] ports reach SI pins or a block's scan_in through buffers alone"
}

# Chain links, from each SI pin back to a scan_in port or a scan flop's output.
# A flop's output is functional too, so repair buffers on it may feed SI and
# logic at once; they are counted, not judged.
set faults {}
set from_port 0
set from_flop 0
set shared 0
foreach flop $scan_flops {
    set pin [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
    set net [$pin net]
    set source "a chain of more than 64 buffers"
    set foreign {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            set source "an unconnected net"
            break
        }
        set driver [only_driver $net]
        if {$driver eq ""} {
            set source "a net with [llength [sta::net_driver_pins $net]] drivers"
            break
        }
        if {[$driver is_top_level_port]} {
            if {![string match scan_in* [get_full_name $driver]]} {
                set source [describe $driver]
            } elseif {[llength $foreign]} {
                set source "[get_full_name $driver] through buffers that also feed [listed $foreign]"
            } else {
                incr from_port
                set source ok
            }
            break
        }
        set instance [$driver instance]
        set kind [kind $instance]
        if {$kind eq "scan"} {
            incr from_flop
            incr shared [expr {[llength $foreign] > 0}]
            set source ok
            break
        }
        if {$kind ne "buffer"} {
            set source [describe $driver]
            break
        }
        lappend foreign {*}[foreign_loads $net]
        set net [pin_net [input_pin $instance]]
    }
    if {$source ne "ok"} {
        lappend faults "[get_full_name $pin] from $source"
    }
}
if {[llength $faults]} {
    fail data/chains "[llength $faults] of [llength $scan_flops] SI pins: [listed $faults]"
} else {
    puts "pass data/chains: [llength $scan_flops] SI pins fed through buffers alone, $from_port from scan_in ports and $from_flop from scan flops"
}
puts "note: $shared chain links share a repair buffer with the logic that the flop before them drives"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_scan_paths: $design, [file tail $netlist], $failures failures"
exit [expr {$failures > 0}]
