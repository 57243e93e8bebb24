# Logged sessions

# Run a command into a log, pass on its progress lines, and show the end of the log if it fails
proc run_logged {prefix log command} {
  set channel [open "|[list {*}$command] 2>@1"]
  set file [open $log w]
  while {[gets $channel line] >= 0} {
    puts $file $line
    if {[string match "$prefix:*" $line]} {
      puts $line
    }
  }
  close $file
  if {![catch {close $channel}]} {
    return 1
  }
  puts "$prefix: the session of [file tail $log] failed, last lines:"
  set file [open $log]
  foreach line [lrange [split [string trimright [read $file]] \n] end-4 end] {
    puts "  $line"
  }
  close $file
  return 0
}
