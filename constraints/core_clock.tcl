# Core clock of the speed grade

# The constraints, the design files and the simulation targets read the
# period in ps from this one line. Setup uncertainty is 3% of it, and every
# crossing and raw-reset bound is one period.
set core_clk_period 800.0
