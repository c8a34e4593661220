# ==========================================================================
# tools.mk  Command lines of synthesis, layout and equivalence tools
# ==========================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
PYTHON  ?= python3

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
NUM_CORES    ?= 8

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Synthesis maps to LVT and RVT at SS. The macros' views come last, because
# the first file sets the units.
SYNTH_FLAVOURS := L R
SYNTH_LIBS := \
  $(foreach v,$(SYNTH_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(v)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)VT_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(v)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(v)VT_SS_nldm_220123.lib)
MACRO_LIBS := \
  $(LIB_DIR)/fakeram7_256x32.lib \
  $(LIB_DIR)/fakeram_256x64.lib \
  $(LIB_DIR)/fakeregfile_64x64.lib

# Small cells that the platform bars for congestion, flops without a scan
# twin, latches and negative-edge flops, scan flops and clock gates (swapped
# or instantiated, never inferred), and the RVT XOR2 and XNOR2, whose FF
# view lacks arcs of the SS view.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  SDF* ICG* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# $(call synthesize,top,folder,sdc,sources)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(abspath $(2))' SYNTH_SDC='$(abspath $(3))' \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_RTL='$(abspath $(4))' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_DEFINES='$(SYNTH_DEFINES)' SYNTH_THREADS=$(NUM_CORES) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040" $(2)/synth.log
endef

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
# $(call layout,script,folder,log,netlist,sdc)
define layout
	mkdir -p $(2)/reports $(2)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	RESULTS_DIR='$(abspath $(2))' REPORTS_DIR='$(abspath $(2))/reports' \
	NETLIST='$(abspath $(4))' SDC_FILE='$(abspath $(5))' \
	$(LAYPNR) -exit $(1) > $(2)/logs/$(3).log 2>&1 || { tail -20 $(2)/logs/$(3).log; exit 1; }
endef

# $(call layout_view,script,folder,corner,sdc)
define layout_view
	mkdir -p $(2)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) CORNERS=$(3) \
	RESULTS_DIR='$(abspath $(2))' VIEWS_DIR='$(abspath $(2))/views' SDC_FILE='$(abspath $(4))' \
	$(LAYPNR) -exit $(1) > $(2)/logs/views_$(3).log 2>&1 || { tail -20 $(2)/logs/views_$(3).log; exit 1; }
endef

# --------------------------------------------------------------------------
# Checks of a placed stage
# --------------------------------------------------------------------------
# Each SDC is read in a session of its own under --no-guess, which stops at
# a constraint that matches nothing. The macros' typical views serve both
# corners, so their second reading (STA-1140) is allowed, and so is the
# note that commands without a scene time the first (STA-1556).
# $(call layout_check,folder,stage,sdc,setup script)
define layout_check
	mkdir -p $(1)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) RESULTS_DIR='$(abspath $(1))' \
	BLOCK_SETUP='$(abspath $(4))' STAGE=$(2) SDC_FILE='$(abspath $(3))' \
	$(LAYPNR) --run-record $(1)/logs/check_$(2)_$(notdir $(3)).json --no-guess \
	  --allow STA-1140 --allow STA-1556 -exit tools/check_stage.tcl \
	  > $(1)/logs/check_$(2)_$(notdir $(3)).log 2>&1 \
	  || { tail -20 $(1)/logs/check_$(2)_$(notdir $(3)).log; exit 1; }
	grep -h "^Check\|The run ends" $(1)/logs/check_$(2)_$(notdir $(3)).log
endef

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# The job runs in the real folder, not through the build link, with its
# inputs one folder below. Scan is held off and the scan output, which only
# stitching drives, is taken off both sides.
# $(call equivalence,top,folder,netlist,stages,sources)
define equivalence
	rm -rf $(2)
	mkdir -p $(2)
	$(PYTHON) tools/eqcheck_job.py --top $(1) --netlist $(3) --stages $(4) --folder $(2) \
	  $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --constant scan_en=0 --clock clk --threads $(NUM_CORES)
	$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o "$$(realpath $(2))/in/ref.v" $(abspath $(5)) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h "Verdict" $(2)/run.log
endef

# --------------------------------------------------------------------------
# GDS merge
# --------------------------------------------------------------------------
# KLayout reads the DEF with the platform's layer map and replaces each
# cell by its GDS. Cells that match the last argument may stay empty. The
# technology file names its LEFs relative to the DEF's real folder, or the
# vias are lost with a warning only.
# $(call stream_gds,top,folder,lefs,gds files,empty cells)
define stream_gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --reference-dir "$$(realpath $(2))" --lef-files $(3)
	GDS_ALLOW_EMPTY='$(5)' klayout -zz -rd design_name=$(1) -rd in_def="$$(realpath $(2))/final.def" \
	  -rd in_files='$(4)' -rd seal_file= -rd layer_map= -rd tech_file=$(2)/klayout.lyt \
	  -rd out_file=$(2)/final.gds -r $(FLOW_HOME)/util/def2stream.py \
	  > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }
	grep -h "WARNING\|ERROR" $(2)/logs/gds.log || true
endef
