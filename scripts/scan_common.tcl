proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# one line a chain: {index domain count first last}
proc write_scan_report {file_name chains} {
  set file [open $file_name w]
  puts $file [format "%-5s %-40s %6s  %s" chain domain flops "first / last"]
  foreach line $chains {
    lassign $line chain root count first last
    puts $file [format "%-5d %-40s %6d  %s / %s" $chain $root $count $first $last]
  }
  close $file
}
