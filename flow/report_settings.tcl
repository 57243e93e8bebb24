# Settings of the report scripts

# Take a path from the environment, relative to the folder that the script was started from
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize [file join $::launch_folder $::env($name)]]
  }
  return [file normalize $default]
}

# Stop with a failure that names the cause
proc give_up {message} {
  puts "$::report_name: $message"
  puts "$::report_name: FAIL"
  exit 1
}
