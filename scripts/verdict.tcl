# Verdict lines of the floorplan and layout checks

set failures 0
proc verdict {rule passed figure} {
  global failures
  if {$passed} {
    puts "PASS $rule: $figure"
  } else {
    puts "FAIL $rule: $figure"
    incr failures
  }
}
