# Place and route settings

# Leave out the crosstalk buffering
# laypnr's repair_design otherwise buffers nets into and over the hardened
# blocks against their neighbours' coupling (RSZ-9972): 9,445 buffers at the
# top in route-top-4, for a limit that the specification does not set.
set_signoff_parts -noise_cures 0
