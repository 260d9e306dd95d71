# Place and route settings

# Leave out the crosstalk buffering
# laypnr's repair_design otherwise buffers nets into and over the hardened
# blocks against their neighbours' coupling (RSZ-9972): 9,445 buffers at the
# top in route-top-4, for a limit that the specification does not set.
set_signoff_parts -noise_cures 0

# Repair only the ends that miss hold
# Without -hold_missed_only, repair_timing pads ends that meet hold narrowly
# "for coupling and variation" (RSZ-9495): 456 of the partition's 1,164 hold
# buffers in a trial, on top of the 10 ps hold uncertainty that the
# constraints already hold.
set hold_repair_options {-hold_missed_only}
