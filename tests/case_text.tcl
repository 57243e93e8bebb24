# Text files of the cases

# Read and write a copied file
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}
