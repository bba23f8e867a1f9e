proc report_step {name} {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  puts [format "Views step %s: %.1f s, peak %.2f GB" $name \
    [expr {([clock milliseconds] - $::step_start) / 1000.0}] [expr {$peak / 1048576.0}]]
  set ::step_start [clock milliseconds]
}
