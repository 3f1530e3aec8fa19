# the router's hold repair, for the layout's repair_hold
# With a margin above 0, the router's repair_timing -hold also pads ends
# that meet the margin narrowly (its help and guide). -hold_missed_only
# keeps it to the ends under the margin, as OpenROAD's repair does.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
