# Clock tree of releases 1.5 and later

# The grade and the derivative set CLOCK_REVISION; empty leaves the tree of releases 1.1 to 1.4
# Memory clock buffers are then chosen for slew before arrival, the registers after the LLR and HARQ
# port registers move up their branch to just ahead of them, and hold is repaired for ideal inputs too.
CLOCK_REVISION ?=
UNIT_CLOCK_LEAD ?= 0

# Every tree takes the slew target, so that the tree stage sizes its cells and buffers a gate that misses
# the target at the top of its ladder; release 1.1's tree takes it alone
export CLOCK_SLEW_TARGET = 50
ifneq ($(CLOCK_REVISION),)
export CLOCK_REVISION
export CTS_MAX_SLEW = 40
export UNIT_CLOCK_GATES = ^llr_gate[./]gate:$(UNIT_CLOCK_LEAD)
export GATE_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MEMORY_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CAPTURE_CLOCK_REGISTERS = ^llr\.(llr_skid_data[01]|harq_data[01]|harq_tag[01]|pick_old|scale_old)\[
export CAPTURE_CLOCK_REFERENCE = ^llr[./]u_(llr|harq)_port_gate
export CAPTURE_CLOCK_LEAD = 10
export CAPTURE_CLOCK_GROUP = 8
export CAPTURE_CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export IDEAL_INPUT_MODE = 1
export IDEAL_HOLD_UNCERTAINTY = 5
endif

# Trials on the sustained power of the revised tree, off unless a layout sets them
# CLOCK_TREE_PRUNE=1 takes out the tree's buffers that the hanging leaves with no load (flow/cts.tcl).
# POWER_RECOVERY gives the spare setup slack of that share of paths, in percent, for power at global
# route, keeping POWER_RECOVERY_MARGIN ps on the flow's timing (flow/groute.tcl).
CLOCK_TREE_PRUNE ?=
POWER_RECOVERY ?=
POWER_RECOVERY_MARGIN ?= 5
export CLOCK_TREE_PRUNE POWER_RECOVERY POWER_RECOVERY_MARGIN
