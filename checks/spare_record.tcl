# Spares in use by a metal-only patch

# Give the instances named spare_* in the record that SPARE_RECORD names, or none where it names no record.
# Checks that set spare cells apart by name count these as design cells.
proc spares_in_use {} {
  if {![info exists ::env(SPARE_RECORD)] || $::env(SPARE_RECORD) eq ""} {
    return {}
  }
  set path $::env(SPARE_RECORD)
  if {[catch {open $path} stream]} {
    error "cannot read the patch's record $path"
  }
  set header {}
  set rows 0
  set used {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} continue
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {$header ne {instance master pin net_before net_after}} {
        close $stream
        error "$path:$number: the header is not instance, master, pin, net_before, net_after"
      }
      continue
    }
    if {[llength $fields] != 5} {
      close $stream
      error "$path:$number: unread line '$line'"
    }
    incr rows
    set instance [string map {\\ {}} [lindex $fields 0]]
    if {[string match spare_* $instance] && ![string match spare_tie_* $instance]} {
      lappend used $instance
    }
  }
  close $stream
  if {$rows == 0} {
    error "$path lists no change"
  }
  return [lsort -unique $used]
}

# Count the open outputs of spares not in use among drivers given as instance/pin.
proc open_spare_outputs {drivers used} {
  set count 0
  foreach driver $drivers {
    set instance [join [lrange [split $driver /] 0 end-1] /]
    if {[regexp {(^|/)spare_[^/]*$} $instance] && [lsearch -exact $used $instance] < 0} {
      incr count
    }
  }
  return $count
}
