# Hold repair on the router's estimate, sourced by the top's global-route hook (laypnr)
#
# laypnr's repair also pads the ends that meet the hold margin narrowly, for coupling and
# variation (RSZ-9495), unless -hold_missed_only is given: that padding took 770 hold cells at
# 1.25 GHz where no end missed.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
