# Every command of the session, namespaces included

proc list_commands {namespace channel} {
  foreach command [info commands ${namespace}::*] {
    puts $channel [string trimleft $command :]
  }
  foreach child [namespace children $namespace] {
    list_commands $child $channel
  }
}

set channel [open $::env(COMMAND_LIST) w]
list_commands "" $channel
close $channel
