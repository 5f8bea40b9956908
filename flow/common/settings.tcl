# Reads a level's config.mk (NAME = value lines, # comments) into the environment. A value already in the
# environment wins, so make's command line can override a setting.
set channel [open $::env(CONFIG)]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {[regexp {^([A-Z0-9_]+)\s*[:?]?=\s*(.*)$} $line -> name value] && ![info exists ::env($name)]} {
    set ::env($name) [string trim $value]
  }
}
close $channel
