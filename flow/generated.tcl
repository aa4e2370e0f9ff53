# writes a view with comment lines that name its generator ahead of the text
# of source, or ahead of its own text when source is the view itself
proc write_generated {source path lines} {
  if { $source == $path } {
    set source $path.body
    file rename -force $path $source
  }
  set input [open $source rb]
  set output [open $path.new wb]
  foreach line $lines {
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $path.new $path
  file delete $path.body
}
