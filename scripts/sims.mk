SIMS_OUT = build/sims
SIMS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SIMS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIMS_SRAM_MODELS = $(addprefix $(SIMS_SRAM)/,RM_IHPSG13_1P_2048x64_c2_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: sims xcheck scan-shift scan-shift-final scan-shift-run
sims: xcheck scan-shift

# RESET X CHECK
# The second run uses a copy of the RTL without the bank_sel clear and must fail on the ACTIVE read.
XCHECK_OUT = $(SIMS_OUT)/xcheck
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcl_top.json"))["files"]))')
XCHECK_MODELS = $(SIMS_SRAM_MODELS) $(SIMS_CELLS)/verilog/sg13g2_stdcell.v $(SIMS_CELLS)/verilog/sg13g2_udp.v
XCHECK_COMPILE = iverilog -g2012 -DFUNCTIONAL -s xcheck_tb

xcheck:
	rm -rf $(XCHECK_OUT)
	mkdir -p $(XCHECK_OUT)/broken
	$(XCHECK_COMPILE) -o $(XCHECK_OUT)/xcheck.vvp $(XCHECK_RTL) $(XCHECK_MODELS) scripts/xcheck/xcheck_tb.sv \
	  > $(XCHECK_OUT)/compile.log 2>&1 || { cat $(XCHECK_OUT)/compile.log; exit 1; }
	vvp -n $(XCHECK_OUT)/xcheck.vvp | tee $(XCHECK_OUT)/xcheck.log
	grep -q '^xcheck: PASS' $(XCHECK_OUT)/xcheck.log

	cp --parents $(XCHECK_RTL) $(XCHECK_OUT)/broken
	patch -p1 -d $(XCHECK_OUT)/broken < tests/cases/bank_sel_no_reset.patch
	cd $(XCHECK_OUT)/broken && $(XCHECK_COMPILE) -o xcheck.vvp $(XCHECK_RTL) $(XCHECK_MODELS) \
	  $(CURDIR)/scripts/xcheck/xcheck_tb.sv > compile.log 2>&1 || { cat compile.log; exit 1; }
	! vvp -n $(XCHECK_OUT)/broken/xcheck.vvp > $(XCHECK_OUT)/broken/xcheck.log 2>&1
	grep -q '^FAIL  apb_prdata (address 0x14)' $(XCHECK_OUT)/broken/xcheck.log
	@echo "xcheck: the RTL without the bank_sel clear fails as expected"

# SCAN SHIFT
# Cells come from the Liberty functions, whose flops update in the NBA region. The kit's UDP flops update in the
# active region and race the gated clocks once a clock tree sits in front of them. The clock gate has no Liberty
# function and is modelled by hand. The last part bypasses one flop of partition chain 2 in a copy of the netlist,
# which must fail both the trace and the shift against the intact chain table. A second copy gives a functional
# flop of chain 2 the spare prefix, and a copy of the database does the same to one flop. The chain check and the
# place checks' spare test must refuse both, since those flops' pins are not tied.
SCAN_OUT ?= $(SIMS_OUT)/scan
SCAN_LOOKUP_DB ?= build/lookup/results/ihp-sg13g2/pcl_lookup/base/3_place.odb
SCAN_TOP_DB ?= build/top/results/ihp-sg13g2/pcl_top/base/3_place.odb
SCAN_LIBERTY = $(SIMS_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MODELS = $(SCAN_OUT)/cells.v scripts/scan/sg13g2_slgcp_1.v $(SIMS_SRAM_MODELS)
SCAN_COMPILE = iverilog -g2012 -DFUNCTIONAL -s scan_tb scripts/scan/scan_tb.sv $(SCAN_MODELS)
SCAN_NETLIST = openroad -exit -no_init -no_splash scripts/scan/write_netlist.tcl

scan-shift: place-lookup place-top
	$(MAKE) --no-print-directory scan-shift-run

# The same run on the final netlists of both levels, the top's after its ECO.
scan-shift-final: route-lookup eco-top
	$(MAKE) --no-print-directory scan-shift-run SCAN_OUT=$(SIMS_OUT)/scan-final \
	  SCAN_LOOKUP_DB=build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.odb \
	  SCAN_TOP_DB=build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.odb

scan-shift-run:
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT)/broken
	yosys -q -p 'read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN_OUT)/cells.v'
	ODB=$(SCAN_LOOKUP_DB) NETLIST=$(SCAN_OUT)/pcl_lookup.v $(SCAN_NETLIST)
	ODB=$(SCAN_TOP_DB) NETLIST=$(SCAN_OUT)/pcl_top.v $(SCAN_NETLIST)

	python3 scripts/scan/scan_chains.py --top pcl_lookup --table $(SCAN_OUT)/pcl_lookup.chains $(SCAN_OUT)/pcl_lookup.v
	$(SCAN_COMPILE) -o $(SCAN_OUT)/pcl_lookup.vvp scripts/scan/scan_dut_lookup.sv $(SCAN_OUT)/pcl_lookup.v \
	  > $(SCAN_OUT)/pcl_lookup_compile.log 2>&1 || { cat $(SCAN_OUT)/pcl_lookup_compile.log; exit 1; }
	vvp -n $(SCAN_OUT)/pcl_lookup.vvp $$(cat $(SCAN_OUT)/pcl_lookup.chains) | tee $(SCAN_OUT)/pcl_lookup.log
	grep -q '^scan-shift: PASS' $(SCAN_OUT)/pcl_lookup.log

	python3 scripts/scan/scan_chains.py --top pcl_top --table $(SCAN_OUT)/pcl_top.chains \
	  $(SCAN_OUT)/pcl_top.v $(SCAN_OUT)/pcl_lookup.v
	$(SCAN_COMPILE) -o $(SCAN_OUT)/pcl_top.vvp scripts/scan/scan_dut_top.sv $(SCAN_OUT)/pcl_top.v $(SCAN_OUT)/pcl_lookup.v \
	  > $(SCAN_OUT)/pcl_top_compile.log 2>&1 || { cat $(SCAN_OUT)/pcl_top_compile.log; exit 1; }
	vvp -n $(SCAN_OUT)/pcl_top.vvp $$(cat $(SCAN_OUT)/pcl_top.chains) | tee $(SCAN_OUT)/pcl_top.log
	grep -q '^scan-shift: PASS' $(SCAN_OUT)/pcl_top.log

	PYTHONPATH=scripts/scan python3 -B tests/cases/break_chain.py --top pcl_lookup --chain 2 $(SCAN_OUT)/pcl_lookup.v $(SCAN_OUT)/broken/pcl_lookup.v
	! python3 scripts/scan/scan_chains.py --top pcl_lookup --table $(SCAN_OUT)/broken/pcl_lookup.chains \
	  $(SCAN_OUT)/broken/pcl_lookup.v > $(SCAN_OUT)/broken/chains.log 2>&1
	grep -q '^FAIL  pcl_lookup: the chains hold' $(SCAN_OUT)/broken/chains.log
	$(SCAN_COMPILE) -o $(SCAN_OUT)/broken/pcl_lookup.vvp scripts/scan/scan_dut_lookup.sv $(SCAN_OUT)/broken/pcl_lookup.v \
	  > $(SCAN_OUT)/broken/compile.log 2>&1 || { cat $(SCAN_OUT)/broken/compile.log; exit 1; }
	! vvp -n $(SCAN_OUT)/broken/pcl_lookup.vvp $$(cat $(SCAN_OUT)/pcl_lookup.chains) > $(SCAN_OUT)/broken/shift.log 2>&1
	grep -q '^FAIL  chain 2 after' $(SCAN_OUT)/broken/shift.log
	@echo "scan-shift: the netlist with a broken link in chain 2 fails as expected"

	PYTHONPATH=scripts/scan python3 -B tests/cases/spare_prefix.py --top pcl_lookup --chain 2 $(SCAN_OUT)/pcl_lookup.v \
	  $(SCAN_OUT)/broken/spare_prefix.v
	! python3 scripts/scan/scan_chains.py --top pcl_lookup --table $(SCAN_OUT)/broken/spare_prefix.chains \
	  $(SCAN_OUT)/broken/spare_prefix.v > $(SCAN_OUT)/broken/spare_prefix.log 2>&1
	grep -q '^FAIL  pcl_lookup: spare_.* is named as a spare, but its D is not tied' $(SCAN_OUT)/broken/spare_prefix.log
	! ODB=$(SCAN_LOOKUP_DB) openroad -exit -no_init -no_splash tests/cases/spare_prefix.tcl \
	  > $(SCAN_OUT)/broken/spare_prefix_db.log 2>&1
	grep -q '^FAIL  spare_functional_flop is named as a spare, but its D is not tied' $(SCAN_OUT)/broken/spare_prefix_db.log
	@echo "scan-shift: the netlist and the database with a functional flop named as a spare fail as expected"
