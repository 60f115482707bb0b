# laypnr's hold repair keeps slack in hand at ends that meet the margin narrowly. At global route that
# took every north input some 30 ps past the margin, two or three buffers each, and gave a buffer to
# some 300 other ends that already met it. The global route stage and the ECO round repair missed
# ends only, to their own margin
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper {*}$args -hold_missed_only
}
