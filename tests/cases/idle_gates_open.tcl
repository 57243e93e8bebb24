# Idle window with the engine running

# Read the busy window's activity in place of the idle window's, as if the clock gates never closed
if {$window eq "idle"} {
  read_saif -scope $scope $out/busy_window.saif
}
