# hold repair of the ends that miss their target alone
# The router's own options pad only the ends under the target, and aim those
# the given amount past it, so ends that already meet it get no hold cells.
proc repair_hold_misses {target beyond} {
  repair_timing -hold -hold_margin $target -hold_beyond $beyond -hold_missed_only
}
