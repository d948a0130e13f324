# OWN CHECKS
# Commands that the project's own checks in checks/ run. Words in braces are
# filled in by the Python driver for each run.
CHECK_THREADS ?= 4

# Four-state simulation, compiled and run at once
CHECK_SIMULATE = $(SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1

# A tile netlist replaying recorded ports, with SAIF activity from a given time
CHECK_REPLAY = $(CHECK_SIMULATE) $(REPLAY_ARGUMENTS)
REPLAY_ARGUMENTS = +define+RANDOM_START -f {files} --top tile_replay_tb \
    --activity {activity} --activity-scope tile_replay_tb.dut --activity-from {from_ps} \
    +record={record} +cycles={cycles} +last={last}

# The same replay on one thread, compiling too, for CHECK_THREADS replays side by side
CHECK_REPLAY_SINGLE = $(SIMULATOR) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --seed 1 $(REPLAY_ARGUMENTS)

# The bench on the top's netlist and its tiles, with SAIF activity of the whole block
CHECK_NETLIST_BENCH = $(CHECK_SIMULATE) +define+RANDOM_START -f {files} --top longan_tb \
    --activity {activity} --activity-scope longan_tb.dut --activity-from {from_ps} +test={test} +period_ns=1.07

# An OpenROAD Tcl script, run by the router
CHECK_LAYOUT = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit

# $(call check_record,RUN,FOLDER,LOG)
# The bench on the RTL with a recorder of all sixteen tiles' ports
define check_record
	rm -rf $(2) && mkdir -p $(2)
	$(CHECK_SIMULATE) -f tb/files.f checks/tile_recorder.sv checks/tile_record_tb.sv --top tile_record_tb \
	    +test=$(1) +period_ns=1.07 +record_dir=$(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	grep -qx 'BENCH PASS' $(3) || { echo "the bench did not pass while recording $(1), see $(3)"; exit 1; }
endef

# $(call check_scan_shift,NETLISTS,TOP,CHAINS,CYCLES,LOG,DEFINES)
define check_scan_shift
	$(CHECK_SIMULATE) $(addprefix +define+,SCAN_TOP=$(2) SCAN_CHAINS=$(3) $(6)) +shift_cycles=$(4) \
	    $(1) checks/scan_shift_tb.sv --top scan_shift_tb > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# $(call check_simulation,FILES AND OPTIONS,TOP,LOG)
define check_simulation
	$(CHECK_SIMULATE) $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
