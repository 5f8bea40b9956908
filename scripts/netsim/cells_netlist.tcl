# Reads the flat structural Verilog that OpenROAD writes: one statement per instance, nets as plain, bit-select
# or escaped names, buses on hierarchical pins as concatenations with the MSB first.
proc bit_nets {expression vectors} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set expression [string range $expression 1 end-1]
  }
  set nets {}
  foreach item [split $expression ,] {
    set item [string trim $item]
    if {$item eq ""} { continue }
    if {[string index $item 0] eq "\\"} {
      lappend nets [string range $item 1 end]
    } elseif {[dict exists $vectors $item]} {
      lassign [dict get $vectors $item] msb lsb
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set i $msb} {$i != $lsb + $step} {incr i $step} { lappend nets "$item\[$i\]" }
    } else {
      lappend nets $item
    }
  }
  return $nets
}

proc read_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {\yendmodule\y} $text {;} text
  set modules {}
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} { continue }
    if {[regexp {^module\s+(\S+)} $statement -> module]} {
      dict set modules $module ports {}
      dict set modules $module vectors {}
      dict set modules $module instances {}
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$} $statement -> kind msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim [string trimleft [string trim $name] "\\"]]
        if {$msb ne ""} { dict set modules $module vectors $name [list $msb $lsb] }
        if {$kind eq "wire"} { continue }
        dict set modules $module ports $name [list $kind $msb $lsb]
        if {$msb eq ""} { continue }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set i $msb} {$i != $lsb + $step} {incr i $step} {
          dict set modules $module ports "$name\[$i\]" [list $kind {} {}]
        }
      }
      continue
    }
    if {[regexp {^assign\y} $statement]} { error "$path: assign statements are not read: $statement" }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      error "$path: unparsed statement: [string range $statement 0 120]"
    }
    set name [string trimleft $name "\\"]
    set pins {}
    set vectors [dict get $modules $module vectors]
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      dict set pins $pin [bit_nets $expression $vectors]
    }
    dict set modules $module instances $name [list $cell $pins]
  }
  return $modules
}


# The module that instantiates the partition: the top of a netlist read by read_netlist.
proc partition_parent {modules path} {
  dict for {name body} $modules {
    dict for {instance entry} [dict get $body instances] {
      if {[lindex $entry 0] eq "staysail_part"} { return $name }
    }
  }
  error "$path instantiates no staysail_part"
}

# DRIVERS
# A cell pin is an output when it is named as one in the kit (Y, QN, GCLK, H, L) or declared one in a module
# of the netlists. Both procs read the global dict modules, which holds every module of the netlists read.
proc output_pins {cell} {
  global modules
  if {[dict exists $modules $cell]} {
    set outputs {}
    dict for {port entry} [dict get $modules $cell ports] {
      if {[lindex $entry 0] eq "output" && [string first {[} $port] < 0} { lappend outputs $port }
    }
    return $outputs
  }
  if {[string match fakeregfile* $cell]} { return rdata_out }
  return {Y QN Q GCLK H L CON SN}
}

# Each net of MODULE with its single driver, as {instance pin}. A bus pin of a module names its bit.
proc net_drivers {module} {
  global modules
  set drivers [dict create]
  dict for {instance entry} [dict get $modules $module instances] {
    lassign $entry cell pins
    foreach pin [output_pins $cell] {
      if {![dict exists $pins $pin]} { continue }
      set nets [dict get $pins $pin]
      set width [llength $nets]
      set index [expr {$width - 1}]
      foreach net $nets {
        set bit [expr {$width > 1 || [dict exists $modules $cell] ? "$pin\[$index\]" : $pin}]
        if {[dict exists $drivers $net]} { error "$module: net $net has two drivers" }
        dict set drivers $net [list $instance $bit]
        incr index -1
      }
    }
  }
  return $drivers
}

proc instance_pin {module instance pin} {
  global modules
  set nets [dict get [lindex [dict get $modules $module instances $instance] 1] $pin]
  if {[llength $nets] != 1} { error "$module/$instance: pin $pin is not a single net" }
  return [lindex $nets 0]
}

# Back from NET of MODULE through buffers: {instance NAME} for the first other cell that drives it, or
# {net NAME} where no cell does (a port). DRIVERS is what net_drivers gives for MODULE.
proc through_buffers {module drivers net} {
  global modules
  while {[dict exists $drivers $net]} {
    set instance [lindex [dict get $drivers $net] 0]
    if {![regexp {^(BUF|HB)} [lindex [dict get $modules $module instances $instance] 0]]} {
      return [list instance $instance]
    }
    set net [instance_pin $module $instance A]
  }
  return [list net $net]
}

# The net on bit BIT of a bus pin, whose nets the reader keeps with the MSB first.
proc instance_bit {module instance pin bit} {
  global modules
  set nets [dict get [lindex [dict get $modules $module instances $instance] 1] $pin]
  return [lindex $nets end-$bit]
}

# TEXT EDITS
# Reconnects one pin of one instance in the netlist text, for the failing cases. Nets are written the way the
# netlist writes them, escaped or plain, and a constant such as 1'b0 as it is.
proc net_text {text net} {
  if {[string first "\\$net " $text] >= 0} { return "\\$net " }
  return $net
}

proc reconnect_pin {text instance pin old new} {
  set start [string first " [net_text $text $instance] (" $text]
  if {$start < 0} { error "instance $instance not found in the netlist text" }
  set stop [string first ";" $text $start]
  set statement [string range $text $start $stop]
  set pattern ".$pin\([net_text $text $old])"
  if {[string first $pattern $statement] < 0} { error "pin $pin of $instance is not on net $old" }
  set edited [string map [list $pattern ".$pin\([net_text $text $new])"] $statement]
  return [string replace $text $start $stop $edited]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
