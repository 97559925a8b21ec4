LANES ?= 2
NUM_CORES ?= 8
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("design.json"))["files"]))' 2>/dev/null)
BAND_FRACTIONS = 0.10 0.20 0.90 1.00
KEEPOUT_FRACTIONS = 0.20 0.25

PLATFORM_CONFIG = $(FLOW_BUILD)/platform/config.mk
RESULTS = $(FLOW_BUILD)/results/sky130hd/stanger_et/base
LOGS = $(FLOW_BUILD)/logs/sky130hd/stanger_et/base
ORFS = cd $(FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) \
    RTL_FILES="$(RTL_FILES)" LANES=$(LANES) NUM_CORES=$(NUM_CORES) KEEPOUT="$(KEEPOUT_FRACTIONS)" \
    BANDS="$(BAND_FRACTIONS)"
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# the flow rebuilds by file dates; a checkout laid anew beside a kept build folder gets its unchanged files' recorded
# dates back (scripts/keep_dates.py), so that a stage is redone when its inputs' content changes, not their dates
KEEP_DATES := $(shell mkdir -p $(FLOW_BUILD) && $(PYTHON) scripts/keep_dates.py $(FLOW_BUILD) 2>&1 || echo "keep_dates failed")
ifneq ($(findstring failed,$(KEEP_DATES))$(findstring cannot run,$(KEEP_DATES)),)
$(error $(KEEP_DATES))
endif
ifneq ($(KEEP_DATES),)
$(info $(KEEP_DATES))
endif

.PHONY: platform synth floorplan place place-gp place-dp cts grt route final gds ci-place check-floorplan check-floorplan-fails \
    check-setup check-setup-fails timing-synth timing-place timing-cts timing-grt timing-final clean-flow clean-synth \
    clean-floorplan clean-place clean-cts clean-route clean-finish

platform: $(PLATFORM_CONFIG)

$(PLATFORM_CONFIG): flow/platform.py flow/layer_rc.txt
	$(PYTHON) flow/platform.py $(FLOW_BUILD)/platform --keepout $(KEEPOUT_FRACTIONS) --bands $(BAND_FRACTIONS) \
	    --layer-rc flow/layer_rc.txt

# wire and via rc from sign-off's extraction of a routed block, for the platform's setRC.tcl
RC_DB ?= $(RESULTS)/6_final.odb
RC_PARASITICS ?= $(SIGNOFF_OUT)/stanger_et/parasitics
.PHONY: layer-rc
layer-rc:
	@test -n "$(RC_RUN)" || { echo "layer-rc: name the run that made the database, RC_RUN=..."; exit 1; }
	openroad -python -threads 1 -exit -no_splash scripts/layer_rc.py $(RC_DB) --parasitics $(RC_PARASITICS) \
	    --corners ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 --kit-rc $(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    --run $(RC_RUN) --out flow/layer_rc.txt

synth: platform
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json has no files, or give RTL_FILES"; exit 1; }
	$(ORFS) synth
	@grep -E "Number of cells|Chip area" $(FLOW_BUILD)/reports/sky130hd/stanger_et/base/synth_stat.txt | tail -2

floorplan: synth
	$(ORFS) floorplan

place-gp: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place-dp: floorplan
	$(ORFS) $(RESULTS)/3_5_place_dp.odb

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: grt
	$(ORFS) route

final gds: route
	$(ORFS) finish

# ci: the flow through global placement, then the constraint, supply and floorplan checks
# the checks read the legalized placement: timing repair during global placement leaves buffers where the nets
# run, the keep-out included, until legalization moves them onto rows
ci-place: place-dp
	$(MAKE) --no-print-directory check-setup CHECK_DB=$(RESULTS)/3_5_place_dp.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/3_5_place_dp.odb
	$(MAKE) --no-print-directory check-setup-fails CHECK_DB=$(RESULTS)/3_5_place_dp.odb
	$(MAKE) --no-print-directory check-floorplan-fails CHECK_DB=$(RESULTS)/3_5_place_dp.odb

CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_ENV = FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) KEEPOUT="$(KEEPOUT_FRACTIONS)" BANDS="$(BAND_FRACTIONS)" \
    SDC=$(CURDIR)/constraints/stanger_et.sdc

# a warning from the timer while the constraints are read counts as a failure
check-setup:
	mkdir -p $(FLOW_BUILD)/checks
	for mode in func shift flow; do \
	    log=$(FLOW_BUILD)/checks/check_setup_$$mode.log; \
	    $(CHECK_ENV) CHECK_DB=$(CHECK_DB) MODE=$$mode $(OPENROAD) flow/check_setup.tcl > $$log 2>&1; status=$$?; \
	    grep -v "PSM-0039" $$log | tail -40; \
	    if grep -q "WARNING STA\|ERROR" $$log; then echo "check_setup: timer warnings in mode $$mode"; exit 1; fi; \
	    test $$status -eq 0 || exit 1; \
	done

check-floorplan:
	$(CHECK_ENV) $(OPENROAD) -python scripts/check_floorplan.py $(CHECK_DB)

# the check must refuse a constraint that names a port the design lacks
BAD_SDC = $(FLOW_BUILD)/bad_constraints/stanger_et.sdc
check-setup-fails:
	mkdir -p $(dir $(BAD_SDC))
	sed 's/^set_max_delay $$core_period -ignore_clock_latency -from \[ports rst_n\]$$/&\nset_false_path -from [get_ports reset_n]/' \
	    constraints/stanger_et.sdc > $(BAD_SDC)
	grep -q "get_ports reset_n" $(BAD_SDC)
	@if $(CHECK_ENV) SDC=$(BAD_SDC) CHECK_DB=$(CHECK_DB) MODE=func $(OPENROAD) flow/check_setup.tcl \
	    > $(dir $(BAD_SDC))/check_setup.log 2>&1; then \
	    echo "check_setup passed a constraint on a missing port"; exit 1; \
	else grep "check_setup" $(dir $(BAD_SDC))/check_setup.log; echo "check_setup refused the missing port, as it must"; fi

# the check must refuse a layout with a macro pushed into the west band
BAD_DEF = $(FLOW_BUILD)/bad_floorplan/macro_in_band.def
check-floorplan-fails:
	mkdir -p $(dir $(BAD_DEF))
	printf '%s\n' 'read_db $(CHECK_DB)' 'set block [ord::get_db_block]' \
	    'set sram [lindex [lsearch -all -inline -regexp [lmap i [$$block getInsts] {list [$$i getName] $$i}] {u_bank_0}] 0 1]' \
	    'set band [expr {[lindex {$(BAND_FRACTIONS)} 0] * [[$$block getDieArea] dx]}]' \
	    '$$sram setPlacementStatus PLACED' '$$sram setLocation [expr {round($$band)}] [[$$sram getBBox] yMin]' '$$sram setPlacementStatus FIRM' 'write_def $(BAD_DEF)' \
	    > $(dir $(BAD_DEF))/move_macro.tcl
	$(OPENROAD) $(dir $(BAD_DEF))/move_macro.tcl
	@if $(CHECK_ENV) $(OPENROAD) -python scripts/check_floorplan.py $(BAD_DEF); then \
	    echo "check_floorplan passed a macro in the band"; exit 1; \
	else echo "check_floorplan refused the macro in the band, as it must"; fi

# logic depth of the worst paths in the synthesized netlist, func at the slow corner without wires
timing-synth:
	SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v FLOW_BUILD=$(FLOW_BUILD) SDC=$(CURDIR)/constraints/stanger_et.sdc MODE=func \
	    sta -no_init -no_splash -threads 1 -exit scripts/synth_depth.tcl

# placed timing in func at the slow corner; after the tree, both corners
timing-place:
	$(CHECK_ENV) CHECK_DB=$(RESULTS)/3_place.odb MODE=func $(OPENROAD) flow/report_timing.tcl

timing-cts:
	for corner in slow fast; do for mode in func shift; do \
	    $(CHECK_ENV) CHECK_DB=$(RESULTS)/4_cts.odb MODE=$$mode CORNER=$$corner TREE_BUILT=1 $(OPENROAD) flow/report_timing.tcl \
	        > $(FLOW_BUILD)/timing_cts_$${mode}_$$corner.txt 2>&1 || exit 1; \
	    grep -A6 "^mode" $(FLOW_BUILD)/timing_cts_$${mode}_$$corner.txt; \
	done; done

# after routing, func at the slow corner: the global route's estimate, and the final report's extraction
timing-grt:
	$(CHECK_ENV) CHECK_DB=$(RESULTS)/5_1_grt.odb MODE=func TREE_BUILT=1 PARASITICS=global_routing \
	    GUIDES=$(RESULTS)/route.guide $(OPENROAD) flow/report_timing.tcl

timing-final:
	$(CHECK_ENV) CHECK_DB=$(RESULTS)/6_final.odb MODE=func TREE_BUILT=1 PARASITICS=$(RESULTS)/6_final.spef \
	    $(OPENROAD) flow/report_timing.tcl

# hand-off views of the routed block: layout, abstract, timing at each corner, netlist, parasitics, constraints
VIEWS = $(FLOW_BUILD)/views
VIEW_WORK = $(FLOW_BUILD)/views_work
VIEW_DB = $(RESULTS)/6_final.odb
VIEW_NETLIST = $(VIEWS)/stanger_et.v
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_THREADS ?= 4
VIEW_OPENROAD = openroad -no_init -threads $(VIEW_THREADS) -exit
VIEW_ODB_PYTHON = openroad -python -exit -no_splash
VIEW_FRACTIONS = --bands "$(BAND_FRACTIONS)" --keepout "$(KEEPOUT_FRACTIONS)"

VIEW_MODES = func shift
PDK_ROOT ?= /opt/pdk
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
# extraction corner of each Liberty corner, as sign-off pairs them
VIEW_CORNER_SPEFS = ss_100C_1v60:$(VIEWS)/stanger_et_max.spef tt_025C_1v80:$(VIEWS)/stanger_et_nom.spef \
    ff_n40C_1v95:$(VIEWS)/stanger_et_min.spef

.PHONY: views view-layout view-abstract view-parasitics view-constraints view-timing check-views check-abstract \
    check-abstract-fails

views: final
	rm -rf $(VIEWS) $(VIEW_WORK)
	$(MAKE) --no-print-directory view-layout view-abstract view-parasitics view-constraints view-timing
	ls -l $(VIEWS)

view-layout:
	mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(RESULTS)/6_final.gds $(VIEWS)/stanger_et.gds
	VIEW_DB=$(VIEW_DB) VIEW_NETLIST=$(VIEW_NETLIST) $(VIEW_OPENROAD) flow/write_netlist.tcl \
	    > $(VIEW_WORK)/write_netlist.log 2>&1 || { tail $(VIEW_WORK)/write_netlist.log; exit 1; }

# OpenROAD's abstract closes every occupied layer over the whole block; its obstructions are written again with
# the bands open on met4 and the keep-out open below met4
view-abstract:
	mkdir -p $(VIEWS) $(VIEW_WORK)
	printf '%s\n' 'read_db $(VIEW_DB)' 'write_abstract_lef -bloat_occupied_layers $(VIEW_WORK)/stanger_et_bloated.lef' \
	    > $(VIEW_WORK)/bloated_lef.tcl
	$(VIEW_OPENROAD) $(VIEW_WORK)/bloated_lef.tcl > $(VIEW_WORK)/bloated_lef.log 2>&1 || { tail $(VIEW_WORK)/bloated_lef.log; exit 1; }
	$(VIEW_ODB_PYTHON) scripts/abstract_lef.py $(VIEW_DB) $(VIEW_WORK)/stanger_et_bloated.lef $(VIEWS)/stanger_et.lef \
	    $(VIEW_FRACTIONS)

# one extraction a session and a thread
view-parasitics:
	mkdir -p $(VIEWS) $(VIEW_WORK)
	for extraction in min nom max; do \
	    VIEW_DB=$(VIEW_DB) RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$extraction.calibre \
	    VIEW_SPEF=$(VIEWS)/stanger_et_$$extraction.spef openroad -no_init -threads 1 -exit flow/extract.tcl \
	        > $(VIEW_WORK)/extract_$$extraction.log 2>&1 || { tail $(VIEW_WORK)/extract_$$extraction.log; exit 1; }; \
	done

# each mode's constraints written out by the timer, then given their reasons
view-constraints:
	mkdir -p $(VIEWS) $(VIEW_WORK)
	for mode in $(VIEW_MODES); do \
	    FLOW_BUILD=$(FLOW_BUILD) VIEW_DB=$(VIEW_DB) VIEW_CORNER_SPEFS="$(VIEW_CORNER_SPEFS)" VIEW_MODE=$$mode \
	    VIEW_SDC=$(CURDIR)/constraints/stanger_et.sdc VIEW_RAW_SDC=$(VIEW_WORK)/written_$$mode.sdc \
	    $(VIEW_OPENROAD) flow/write_sdc.tcl > $(VIEW_WORK)/write_sdc_$$mode.log 2>&1 \
	        || { tail $(VIEW_WORK)/write_sdc_$$mode.log; exit 1; }; \
	    $(PYTHON) scripts/annotate_sdc.py $(VIEW_WORK)/written_$$mode.sdc $(VIEWS)/stanger_et_$$mode.sdc --mode $$mode \
	        || exit 1; \
	done

# one corner and mode a session
view-timing:
	mkdir -p $(VIEWS) $(VIEW_WORK)
	for pair in $(VIEW_CORNER_SPEFS); do for mode in $(VIEW_MODES); do \
	    corner=$${pair%%:*}; name=stanger_et_$${corner}_$$mode; \
	    FLOW_BUILD=$(FLOW_BUILD) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DB=$(VIEW_DB) VIEW_SPEF=$${pair#*:} \
	    VIEW_SDC=$(CURDIR)/constraints/stanger_et.sdc VIEW_LIB=$(VIEWS)/$$name.lib \
	    $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_WORK)/$$name.log 2>&1 || { tail $(VIEW_WORK)/$$name.log; exit 1; }; \
	    grep "^worst slack" $(VIEW_WORK)/$$name.log | sed "s/^/$$name: /"; \
	done; done

# checks of the views, also among the own checks of make signoff; every check runs, and the target fails if one of
# them failed
VIEW_CHECKS = check-abstract check-abstract-fails check-sdc check-sdc-fails check-model check-model-fails
MODEL_CHECK = $(VIEW_WORK)/model_check
MODEL_TOLERANCE = 0.01
KIT_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PLAIN_STA = VIEW_CELL_LIB=$(KIT_CELL_LIB) VIEW_SRAM_LIB=$(KIT_SRAM_LIB) VIEW_NETLIST=$(VIEW_NETLIST) \
    VIEW_SPEF=$(VIEWS)/stanger_et_max.spef sta -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/read_view_sdc.tcl
BAD_VIEW_SDC = $(VIEW_WORK)/bad_constraints/stanger_et_func.sdc

check-views:
	@status=0; for check in $(VIEW_CHECKS); do \
	    $(MAKE) --no-print-directory $$check; code=$$?; \
	    echo "view check $$check: exit $$code"; \
	    if [ $$code -ne 0 ]; then status=1; fi; \
	done; exit $$status

check-abstract:
	$(PYTHON) scripts/check_abstract.py $(VIEWS)/stanger_et.lef $(VIEW_NETLIST) $(VIEW_FRACTIONS)

# each mode's constraints in plain OpenSTA with the kit's Liberty at ss; any warning or error fails
check-sdc:
	mkdir -p $(VIEW_WORK)
	for mode in $(VIEW_MODES); do \
	    log=$(VIEW_WORK)/read_sdc_$$mode.log; \
	    VIEW_SDC=$(VIEWS)/stanger_et_$$mode.sdc $(PLAIN_STA) > $$log 2>&1; status=$$?; \
	    echo "mode $$mode:"; head -40 $$log; \
	    if grep -qi "warning\|error" $$log; then echo "check_sdc: messages in mode $$mode"; exit 1; fi; \
	    test $$status -eq 0 || exit 1; \
	    test $$(grep -c "^worst slack" $$log) -eq 2 || { echo "check_sdc: no slack in mode $$mode"; exit 1; }; \
	done

# the read must refuse a constraint on a port that the netlist lacks
check-sdc-fails:
	mkdir -p $(dir $(BAD_VIEW_SDC))
	cp $(VIEWS)/stanger_et_func.sdc $(BAD_VIEW_SDC)
	echo 'set_false_path -from [get_ports {reset_n}]' >> $(BAD_VIEW_SDC)
	@VIEW_SDC=$(BAD_VIEW_SDC) $(PLAIN_STA) > $(dir $(BAD_VIEW_SDC))/read_sdc.log 2>&1; \
	if grep -qi "warning\|error" $(dir $(BAD_VIEW_SDC))/read_sdc.log; then \
	    grep -i "warning\|error" $(dir $(BAD_VIEW_SDC))/read_sdc.log; echo "check_sdc refused the missing port, as it must"; \
	else echo "check_sdc passed a constraint on a missing port"; exit 1; fi

# each model against the block's own timing at its corner and in its mode, one session each
TIME_BLOCK = FLOW_BUILD=$(FLOW_BUILD) VIEW_DB=$(VIEW_DB) $(VIEW_OPENROAD) flow/time_ports.tcl
TIME_MODEL = CHECK_WRAPPER=$(MODEL_CHECK)/wrapper.v sta -no_init -no_splash -threads 1 -exit flow/time_ports.tcl

check-model:
	mkdir -p $(MODEL_CHECK)
	$(PYTHON) scripts/check_model.py wrapper $(VIEW_NETLIST) $(MODEL_CHECK)/wrapper.v
	@status=0; for pair in $(VIEW_CORNER_SPEFS); do for mode in $(VIEW_MODES); do \
	    corner=$${pair%%:*}; name=$${corner}_$$mode; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SPEF=$${pair#*:} $(TIME_BLOCK) > $(MODEL_CHECK)/block_$$name.txt 2>&1 \
	        || { tail $(MODEL_CHECK)/block_$$name.txt; exit 1; }; \
	    CHECK_MODEL=$(VIEWS)/stanger_et_$$name.lib $(TIME_MODEL) > $(MODEL_CHECK)/model_$$name.txt 2>&1 \
	        || { tail $(MODEL_CHECK)/model_$$name.txt; exit 1; }; \
	    echo "model stanger_et_$$name:"; \
	    $(PYTHON) scripts/check_model.py compare $(MODEL_CHECK)/block_$$name.txt $(MODEL_CHECK)/model_$$name.txt \
	        --tolerance $(MODEL_TOLERANCE) || status=1; \
	done; done; exit $$status

# the check must refuse a model whose setup arc of evt_tdata[0] is 0.3 ns late
check-model-fails:
	mkdir -p $(MODEL_CHECK)/shifted
	$(PYTHON) scripts/check_model.py wrapper $(VIEW_NETLIST) $(MODEL_CHECK)/wrapper.v
	$(PYTHON) tests/faults/shift_model_arc.py $(VIEWS)/stanger_et_ss_100C_1v60_func.lib \
	    $(MODEL_CHECK)/shifted/stanger_et_ss_100C_1v60_func.lib
	VIEW_CORNER=ss_100C_1v60 VIEW_MODE=func VIEW_SPEF=$(VIEWS)/stanger_et_max.spef $(TIME_BLOCK) \
	    > $(MODEL_CHECK)/shifted/block.txt 2>&1 || { tail $(MODEL_CHECK)/shifted/block.txt; exit 1; }
	CHECK_MODEL=$(MODEL_CHECK)/shifted/stanger_et_ss_100C_1v60_func.lib $(TIME_MODEL) > $(MODEL_CHECK)/shifted/model.txt 2>&1 \
	    || { tail $(MODEL_CHECK)/shifted/model.txt; exit 1; }
	@$(PYTHON) scripts/check_model.py compare $(MODEL_CHECK)/shifted/block.txt $(MODEL_CHECK)/shifted/model.txt \
	    --tolerance $(MODEL_TOLERANCE); status=$$?; \
	if [ $$status -eq 1 ]; then echo "check_model refused the shifted arc, as it must"; \
	else echo "check_model did not refuse the shifted arc (exit $$status)"; exit 1; fi

# the check must refuse OpenROAD's bloated abstract, which closes the bands and the keep-out
check-abstract-fails:
	@$(PYTHON) scripts/check_abstract.py $(VIEW_WORK)/stanger_et_bloated.lef $(VIEW_NETLIST) $(VIEW_FRACTIONS); \
	status=$$?; if [ $$status -eq 1 ]; then echo "check_abstract refused the bloated abstract, as it must"; \
	else echo "check_abstract did not refuse the bloated abstract (exit $$status)"; exit 1; fi

# restart from a stage: make clean-floorplan place
clean-synth clean-floorplan clean-place clean-cts clean-route clean-finish:
	$(ORFS) $(subst -,_,$@)

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# sign-off command and continuous integration
SIGNOFF_CONFIG = signoff/stanger_et.toml
SIGNOFF_CORES ?= 6
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-function ci-flow ci-early test-keep-dates

test-keep-dates:
	bash tests/keep_dates_test.sh

# function checks and the flow through global placement run side by side; the flow's own make is not run
# under a parallel jobserver, whose jobs it does not order
ci:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory ci-function > $(SIGNOFF_OUT)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; status=$$?; \
	cat $(SIGNOFF_OUT)/ci-function.log; \
	echo "ci: function checks exit $$status, flow exit $$flow"; \
	test $$status -eq 0 && test $$flow -eq 0

ci-function: four-state four-state-fails test-keep-dates
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ci-function

ci-flow: ci-place
	$(MAKE) --no-print-directory ci-early

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_5_place_dp.odb --out $(SIGNOFF_OUT)/ci-early

# murphi models of the configuration handshake and the time-surface pipeline, outside ci
MODEL_BUILD = build/murphi
MODEL_THREADS ?= 4
TS_MODEL = model/murphi/ts_pipeline.m
TS_SWEEP = s/TMOD: 8;/TMOD: 4;/;s/TEXP: 4;/TEXP: 2;/;s/MAX_ADVANCES: 2;/MAX_ADVANCES: 3;/;s/MAX_JUMPS: 1;/MAX_JUMPS: 0;/

.PHONY: model
model:
	command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	cp model/murphi/cfg_handshake.m $(MODEL_BUILD)/cfg_handshake.m
	for lanes in 2 3; do \
	    sed "s/LANES: 2;/LANES: $$lanes;/" $(TS_MODEL) > $(MODEL_BUILD)/ts_collide_$$lanes.m || exit 1; \
	    sed "s/LANES: 2;/LANES: $$lanes;/;$(TS_SWEEP)" $(TS_MODEL) > $(MODEL_BUILD)/ts_sweep_$$lanes.m || exit 1; \
	done
	for m in $(MODEL_BUILD)/*.m; do \
	    rumur --threads $(MODEL_THREADS) --deadlock-detection off -o $${m%.m}.c $$m && \
	    $(CC) -std=c11 -O2 -mcx16 -o $${m%.m} $${m%.m}.c -lpthread && \
	    timeout 300 $${m%.m} || { echo "model: $$m failed"; exit 1; }; \
	done

# own checks of the verification paragraph: four-state reset simulation and scan shift
SIM_BUILD = $(CURDIR)/build/sims
SCAN_DB ?= $(RESULTS)/3_5_place_dp.odb
SCAN_FAULT = $(SIM_BUILD)/scan_shift_fault

.PHONY: four-state four-state-fails scan-shift scan-shift-fails

four-state:
	$(PYTHON) scripts/four_state/run_four_state.py --build $(SIM_BUILD)/four_state

# the check must see the unknown evt_tready that a lost word-count reset leaves
four-state-fails:
	mkdir -p $(SIM_BUILD)/four_state_fault
	@$(PYTHON) scripts/four_state/run_four_state.py --build $(SIM_BUILD)/four_state_fault \
	    --patch tests/faults/evt_ingest_word_count_reset.patch > $(SIM_BUILD)/four_state_fault/run.log; \
	cat $(SIM_BUILD)/four_state_fault/run.log; \
	if grep -Eq '^FIGURE four_state_unknown_outputs [1-9]' $(SIM_BUILD)/four_state_fault/run.log; then \
	    echo "four_state found the unknown output of the lost reset, as it must"; \
	elif grep -q "cannot run" $(SIM_BUILD)/four_state_fault/run.log; then \
	    echo "four_state could not run on the faulty rtl"; exit 1; \
	else echo "four_state missed the lost reset"; exit 1; fi

scan-shift:
	$(PYTHON) scripts/scan_shift/run_scan_shift.py $(SCAN_DB) --build $(SIM_BUILD)/scan_shift

# the check must refuse a chain whose middle link is tied low
scan-shift-fails:
	mkdir -p $(SCAN_FAULT)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_FAULT)/intact.v $(OPENROAD) scripts/scan_shift/write_netlist.tcl
	$(PYTHON) tests/faults/break_scan_chain.py $(SCAN_FAULT)/intact.v $(SCAN_FAULT)/broken.v --chain 3
	@$(PYTHON) scripts/scan_shift/run_scan_shift.py $(SCAN_FAULT)/broken.v --report $(dir $(SCAN_DB))scan_chains.txt \
	    --build $(SCAN_FAULT); status=$$?; \
	if [ $$status -eq 1 ]; then echo "scan_shift refused the cut chain, as it must"; \
	else echo "scan_shift did not refuse the cut chain (exit $$status)"; exit 1; fi

# manufacturability rules and core-clock skew on the routed block
RULES_DB ?= $(RESULTS)/6_final.odb
RULES_SPEF ?= $(RESULTS)/6_final.spef
RULES_BUILD = $(CURDIR)/build/rules
RULE = openroad -python -exit -no_splash
CLOCK_PORTS = clk,pclk
SKEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SKEW_SDC ?= $(CURDIR)/constraints/stanger_et.sdc
SKEW = SDC=$(SKEW_SDC) SIGNOFF_MODE=func openroad -no_init -exit scripts/clock_skew.tcl

.PHONY: rules rule-clock-layers rule-cell-padding rule-band-wires clock-skew test-rules

rules: rule-clock-layers rule-cell-padding rule-band-wires clock-skew

rule-clock-layers:
	$(RULE) rules/clock_layers.py $(RULES_DB) --clocks $(CLOCK_PORTS)

rule-cell-padding:
	$(RULE) rules/cell_padding.py $(RULES_DB)

rule-band-wires:
	$(RULE) rules/band_wires.py $(RULES_DB)

# one corner a session; every corner runs and the worst exit status is kept
clock-skew:
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	    ODB=$(RULES_DB) SPEF=$(RULES_SPEF) CORNER=$$corner $(SKEW); \
	    code=$$?; if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; \
	exit $$status

# core-clock skew after the tree, with placement parasitics, and the same on a copy with a delayed sink
CTS_SKEW_CORNERS = ss_100C_1v60 tt_025C_1v80
CTS_SKEW = PARASITICS=placement FLOW_BUILD=$(FLOW_BUILD) $(SKEW)

.PHONY: clock-skew-cts clock-skew-cts-fails
clock-skew-cts:
	status=0; \
	for corner in $(CTS_SKEW_CORNERS); do \
	    ODB=$(RESULTS)/4_cts.odb CORNER=$$corner $(CTS_SKEW); \
	    code=$$?; if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; \
	exit $$status

clock-skew-cts-fails:
	mkdir -p $(RULES_BUILD)
	$(RULE) tests/rules/delay_clock_sink.py $(RESULTS)/4_cts.odb $(RULES_BUILD)/delayed_sink_cts.odb
	ODB=$(RULES_BUILD)/delayed_sink_cts.odb CORNER=tt_025C_1v80 $(CTS_SKEW); test $$? -eq 1

# sram read data 3 ns after the clock edge at ss (specification, timing budgets), on sign-off's extraction; the
# check must refuse read data at 6 ns, which leaves no path its time
SRAM_SPEF ?= $(SIGNOFF_OUT)/stanger_et/parasitics/ss_100C_1v60.spef
SRAM_MARGIN = ODB=$(RULES_DB) SPEF=$(SRAM_SPEF) SDC=$(SKEW_SDC) SIGNOFF_MODE=func openroad -no_init -exit \
    scripts/sram_read_margin.tcl

.PHONY: sram-read-margin sram-read-margin-fails
sram-read-margin:
	$(SRAM_MARGIN)

sram-read-margin-fails:
	READ_NS=6.0 $(SRAM_MARGIN); status=$$?; \
	if [ $$status -eq 1 ]; then echo "sram_read_margin refused read data at 6 ns, as it must"; \
	else echo "sram_read_margin did not refuse read data at 6 ns (exit $$status)"; exit 1; fi

# every rule check must report the bad database that its builder makes from the routed one
test-rules:
	mkdir -p $(RULES_BUILD)
	$(RULE) tests/rules/add_clock_met2.py $(RULES_DB) $(RULES_BUILD)/clock_met2.odb
	$(RULE) rules/clock_layers.py $(RULES_BUILD)/clock_met2.odb --clocks $(CLOCK_PORTS); test $$? -eq 1
	$(RULE) tests/rules/move_padded_cell.py $(RULES_DB) $(RULES_BUILD)/padding.odb
	$(RULE) rules/cell_padding.py $(RULES_BUILD)/padding.odb; test $$? -eq 1
	$(RULE) tests/rules/add_band_wire.py $(RULES_DB) $(RULES_BUILD)/band_wire.odb
	$(RULE) rules/band_wires.py $(RULES_BUILD)/band_wire.odb; test $$? -eq 1
	$(RULE) tests/rules/delay_clock_sink.py $(RULES_DB) $(RULES_BUILD)/delayed_sink.odb
	ODB=$(RULES_BUILD)/delayed_sink.odb CORNER=tt_025C_1v80 $(SKEW); test $$? -eq 1

# the whole pass: every stage from a clean checkout to the routed GDS and its views, then the sign-off command
# and the own scripts; every step runs, and the pass fails if any of them failed
OWN_CHECKS = scan-shift scan-shift-fails four-state four-state-fails rule-clock-layers rule-cell-padding rule-band-wires \
    clock-skew sram-read-margin sram-read-margin-fails test-rules check-floorplan check-views

.PHONY: signoff signoff-run own-checks
signoff: views
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "signoff: exit $$status"; exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) > $(SIGNOFF_OUT)/signoff_run.log 2>&1; code=$$?; \
	tail -60 $(SIGNOFF_OUT)/signoff_run.log; \
	test $$code -eq 0 && grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/signoff_run.log

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_DB=$(RESULTS)/6_final.odb CHECK_DB=$(RESULTS)/6_final.odb \
	        > $(SIGNOFF_OUT)/$$check.log 2>&1; code=$$?; \
	    grep -h "^FIGURE\|^MISS\|as it must\|cannot run\|misses" $(SIGNOFF_OUT)/$$check.log | head -40; \
	    echo "own check $$check: exit $$code"; \
	    if [ $$code -ne 0 ]; then status=1; fi; \
	done; exit $$status

# layout picture for the readme: a database is written out as DEF first, a GDS is read as it is
PICTURE_DIR = $(CURDIR)/build/picture
PICTURE_DB ?= $(RESULTS)/3_3_place_gp.odb
PICTURE_GDS ?= $(RESULTS)/6_final.gds
PICTURE ?= placed
PICTURE_LEFS = $(addprefix $(FLOW_BUILD)/platform/lef/,sky130_fd_sc_hd.tlef sky130_fd_sc_hd_merged.lef \
    sky130_sram_2kbyte_1rw1r_32x512_8.lef)
LAYOUT_PICTURE = klayout -zz -r $(CURDIR)/scripts/layout_picture.py

.PHONY: picture picture-final picture-routed

picture:
	mkdir -p $(PICTURE_DIR)
	printf '%s\n' 'read_db $(PICTURE_DB)' 'write_def $(PICTURE_DIR)/$(PICTURE).def' > $(PICTURE_DIR)/$(PICTURE)_def.tcl
	openroad -no_init -threads 2 -exit $(PICTURE_DIR)/$(PICTURE)_def.tcl > $(PICTURE_DIR)/$(PICTURE)_def.log 2>&1
	$(LAYOUT_PICTURE) -rd input=$(PICTURE_DIR)/$(PICTURE).def -rd output=$(PICTURE_DIR)/$(PICTURE).png \
	    -rd lefs="$(PICTURE_LEFS)"

# the routed block from the flow's final DEF (a GDS holds fill and strap shapes that hide the cells)
picture-routed:
	mkdir -p $(PICTURE_DIR)
	$(LAYOUT_PICTURE) -rd input=$(RESULTS)/6_final.def -rd output=$(PICTURE_DIR)/routed.png -rd lefs="$(PICTURE_LEFS)"

picture-final:
	mkdir -p $(PICTURE_DIR)
	$(LAYOUT_PICTURE) -rd input=$(PICTURE_GDS) -rd output=$(PICTURE_DIR)/final.png
