# ==========================================================================
# check_stage.tcl  Constraint and supply checks of a placed stage
# ==========================================================================
# Run under --no-guess and --run-record, so that a constraint that matches
# nothing stops the run and the named checks decide its exit code.

source $::env(BLOCK_SETUP)
load_stage $::env(STAGE) $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# timed: no unconstrained endpoint; clocked: every register has its clock.
check_run -last {timed clocked}
