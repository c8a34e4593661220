# ==========================================================================
# flat.mk  Parasitics, flat timing and clock checks of both levels
# ==========================================================================
# Included by the root Makefile after tools.mk.

# --------------------------------------------------------------------------
# Inputs and settings
# --------------------------------------------------------------------------
FLAT_TILE_DIR   ?= build/gbdt_tile
FLAT_SCORER_DIR ?= build/gbdt_scorer
FLAT_ROOT       ?= build/flat
FLAT_OUT        ?= $(FLAT_ROOT)/grade_$(SPEED_GRADE)

FLAT_MODES      := func shift
FLAT_CORNERS    := ss ff
FLAT_SESSIONS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS    := $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/reports/clock.rpt)

# Each session loads one corner and takes four threads, two at a time.
FLAT_THREADS    ?= 4
FLAT_JOBS       ?= 2

# Limits in ps
FLAT_MIN_SLACK_PS   ?= 0
FLAT_TILE_SKEW_PS   ?= 50
FLAT_TILE_OFFSET_PS ?= 60
FLAT_INSERTION_PS   ?= 700

# --------------------------------------------------------------------------
# Parasitics of each level
# --------------------------------------------------------------------------
# The finals are named by their full path, which no rule of the levels
# matches, so these targets never rebuild a level.
.PHONY: spef-flat
spef-flat: $(FLAT_TILE_DIR)/final.spef $(FLAT_SCORER_DIR)/final.spef

$(FLAT_TILE_DIR)/final.spef $(FLAT_SCORER_DIR)/final.spef: NUM_CORES := $(FLAT_THREADS)

$(FLAT_TILE_DIR)/final.spef: $(abspath $(FLAT_TILE_DIR)/final.odb) flow/extract.tcl
	$(call layout,flow/extract.tcl,$(FLAT_TILE_DIR),extract,,)

$(FLAT_SCORER_DIR)/final.spef: $(abspath $(FLAT_SCORER_DIR)/final.odb) flow/extract.tcl
	$(call layout,flow/extract.tcl,$(FLAT_SCORER_DIR),extract,,)

# --------------------------------------------------------------------------
# Flat sessions
# --------------------------------------------------------------------------
# One session for each mode and corner, each with one corner loaded.
$(FLAT_REPORTS): NUM_CORES := $(FLAT_THREADS)
$(FLAT_REPORTS): export TILE_NETLIST := $(abspath $(FLAT_TILE_DIR)/final.v)
$(FLAT_REPORTS): export TOP_SPEF     := $(abspath $(FLAT_SCORER_DIR)/final.spef)
$(FLAT_REPORTS): export TILE_SPEF    := $(abspath $(FLAT_TILE_DIR)/final.spef)

# $(call flat_session,mode,corner)
define flat_session
$(FLAT_OUT)/$(1)_$(2)/reports/clock.rpt: export CORNERS := $(2)
$(FLAT_OUT)/$(1)_$(2)/reports/clock.rpt: $(FLAT_TILE_DIR)/final.spef $(FLAT_SCORER_DIR)/final.spef \
    $(abspath $(FLAT_TILE_DIR)/final.v $(FLAT_SCORER_DIR)/final.v) constraints/gbdt_scorer.$(1).sdc flow/flat_timing.tcl
	$$(call layout,flow/flat_timing.tcl,$(FLAT_OUT)/$(1)_$(2),flat,$(FLAT_SCORER_DIR)/final.v,constraints/gbdt_scorer.$(1).sdc)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# The sessions run in a make of their own, which holds them to FLAT_JOBS
# at a time whatever -j the caller gave. The targets ending in -grades run
# them at both speed grades, each into its own folder.
.PHONY: flat-timing check-clock flat-timing-grades check-clock-grades
flat-timing-grades:
	status=0; \
	for grade in 1060 1200; do $(MAKE) flat-timing SPEED_GRADE=$$grade || status=1; done; \
	exit $$status

check-clock-grades:
	status=0; \
	for grade in 1060 1200; do $(MAKE) check-clock SPEED_GRADE=$$grade || status=1; done; \
	exit $$status

# The interface table is written even when a slack fails, since it shows
# where.
flat-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_JOBS) $(FLAT_REPORTS)
	status=0; \
	$(PYTHON) scripts/flat_timing.py timing --out $(FLAT_OUT) --min-slack $(FLAT_MIN_SLACK_PS) \
	  --parasitics gbdt_scorer $(FLAT_SCORER_DIR)/final.v $(FLAT_SCORER_DIR)/final.spef \
	  --parasitics gbdt_tile $(FLAT_TILE_DIR)/final.v $(FLAT_TILE_DIR)/final.spef \
	  $(foreach session,$(FLAT_SESSIONS),--session $(FLAT_OUT)/$(session)) || status=1; \
	$(PYTHON) scripts/flat_timing.py interfaces --ports $(notdir $(FLAT_SCORER_DIR))=$(FLAT_OUT)/ports.txt \
	  --out $(FLAT_OUT)/interfaces.txt || status=1; \
	exit $$status

check-clock:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_JOBS) $(FLAT_OUT)/func_ss/reports/clock.rpt $(FLAT_OUT)/func_ff/reports/clock.rpt
	$(PYTHON) scripts/flat_timing.py clock --out $(FLAT_OUT)/clock.txt \
	  --tile-skew $(FLAT_TILE_SKEW_PS) --tile-offset $(FLAT_TILE_OFFSET_PS) --insertion ss:$(FLAT_INSERTION_PS) \
	  --session $(FLAT_OUT)/func_ss --session $(FLAT_OUT)/func_ff

# --------------------------------------------------------------------------
# Tall derivative
# --------------------------------------------------------------------------
# The same parasitics, sessions, checks and path table for the derivative
# top over the released tile, each in a make whose overrides reach every
# make below it. Its folders are those of the released top under tall/.
FLAT_TALL_ROOT  ?= build/flat/tall
FLAT_TALL       := spef-flat-tall flat-timing-tall check-clock-tall flat-timing-tall-grades check-clock-tall-grades \
                   path-table-tall

.PHONY: $(FLAT_TALL) flat-interfaces-tall
$(FLAT_TALL):
	$(MAKE) $(subst -tall,,$@) FLAT_SCORER_DIR=$(SCORER_TALL_DIR) FLAT_ROOT=$(FLAT_TALL_ROOT)

# Each tile interface's worst flat slack in the derivative beside the
# released top's, at both grades, after both tops' flat runs
flat-interfaces-tall:
	status=0; \
	for grade in 1060 1200; do \
	  $(PYTHON) scripts/flat_timing.py interfaces --out $(FLAT_TALL_ROOT)/grade_$$grade/interfaces_both.txt \
	    --ports $(notdir $(FLAT_SCORER_DIR))=$(FLAT_ROOT)/grade_$$grade/ports.txt \
	    --ports $(notdir $(SCORER_TALL_DIR))=$(FLAT_TALL_ROOT)/grade_$$grade/ports.txt || status=1; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Tile port budgets
# --------------------------------------------------------------------------
# The tile alone at SS in func, against the flat slack of each port, gives
# the outside delay that each port sees in its worst placement.
FLAT_BUDGET_MARGIN_PS ?= 40
FLAT_BUDGET_BEFORE_PS ?= $(if $(filter 1060,$(SPEED_GRADE)),377,333)
FLAT_BUDGET_SPLIT     ?= $(if $(filter 1060,$(SPEED_GRADE)),,--split-load)

# $(call tile_alone_session,mode,corner)
define tile_alone_session
$(FLAT_OUT)/tile_$(1)_$(2)/reports/port_slack.rpt: NUM_CORES := $(FLAT_THREADS)
$(FLAT_OUT)/tile_$(1)_$(2)/reports/port_slack.rpt: export CORNERS   := $(2)
$(FLAT_OUT)/tile_$(1)_$(2)/reports/port_slack.rpt: export TILE_SPEF := $(abspath $(FLAT_TILE_DIR)/final.spef)
$(FLAT_OUT)/tile_$(1)_$(2)/reports/port_slack.rpt: $(FLAT_TILE_DIR)/final.spef $(abspath $(FLAT_TILE_DIR)/final.v) \
    constraints/gbdt_tile.$(1).sdc flow/port_slack.tcl
	$$(call layout,flow/port_slack.tcl,$(FLAT_OUT)/tile_$(1)_$(2),port_slack,$(FLAT_TILE_DIR)/final.v,constraints/gbdt_tile.$(1).sdc)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call tile_alone_session,$(mode),$(corner)))))

.PHONY: budget-revision
budget-revision: flat-timing $(FLAT_OUT)/tile_func_ss/reports/port_slack.rpt
	$(PYTHON) scripts/budget_revision.py --tile $(FLAT_OUT)/tile_func_ss/reports/port_slack.rpt \
	  --flat $(FLAT_OUT)/ports.txt --budget-before $(FLAT_BUDGET_BEFORE_PS) --margin $(FLAT_BUDGET_MARGIN_PS) $(FLAT_BUDGET_SPLIT) \
	  --out $(FLAT_OUT)/budget.txt

# --------------------------------------------------------------------------
# Tile port budgets in every placement
# --------------------------------------------------------------------------
# Each tile port's outside delay in each placement of both tops, in both
# modes at both grades, against the budget of the tile constraint set, after
# the flat runs of both tops at both grades. A port over its budget fails
# the check, and must also be listed in signoff/pending with its figure.
PORT_BUDGET_TILE := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/tile_$(mode)_$(corner)/reports/port_slack.rpt))

.PHONY: port-slack-tile check-port-budgets
port-slack-tile:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_JOBS) $(PORT_BUDGET_TILE)

check-port-budgets:
	status=0; \
	for grade in 1060 1200; do $(MAKE) port-slack-tile SPEED_GRADE=$$grade || status=1; done; \
	$(PYTHON) scripts/port_budgets.py --sdc func=constraints/gbdt_tile.func.sdc --sdc shift=constraints/gbdt_tile.shift.sdc \
	  --alone 1060=$(FLAT_ROOT)/grade_1060 --alone 1200=$(FLAT_ROOT)/grade_1200 \
	  --flat gbdt_scorer=1060=$(FLAT_ROOT)/grade_1060 --flat gbdt_scorer_1200=1200=$(FLAT_ROOT)/grade_1200 \
	  --flat gbdt_scorer_tall=1060=$(FLAT_TALL_ROOT)/grade_1060 --flat gbdt_scorer_tall_1200=1200=$(FLAT_TALL_ROOT)/grade_1200 \
	  --pending signoff/pending --out $(FLAT_ROOT)/port_budgets.txt || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Slack at the SRAM pins
# --------------------------------------------------------------------------
# The tile alone: setup from each macro's read data at SS in func, and hold
# at its inputs at FF in func and in shift. SRAM_SLACK_TILE names the tile
# build to read, so that an earlier release's tile can be read alike.
SRAM_SLACK_TILE ?= $(FLAT_TILE_DIR)
SRAM_SLACK_OUT  ?= $(FLAT_OUT)/sram_slack

.PHONY: sram-slack
sram-slack: $(SRAM_SLACK_TILE)/final.spef flow/sram_slack.tcl
	for session in func:ss func:ff shift:ff; do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  CORNERS=$$corner TILE_SPEF=$(abspath $(SRAM_SLACK_TILE)/final.spef) \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) NUM_CORES=$(FLAT_THREADS) sram-slack-session \
	    SESSION_SDC=constraints/gbdt_tile.$$mode.sdc || exit 1; \
	done
	cat $(SRAM_SLACK_OUT)/reports/sram_slack_*.rpt

.PHONY: sram-slack-session
sram-slack-session:
	$(call layout,flow/sram_slack.tcl,$(SRAM_SLACK_OUT),sram_slack,$(SRAM_SLACK_TILE)/final.v,$(SESSION_SDC))

# --------------------------------------------------------------------------
# Path table
# --------------------------------------------------------------------------
# The worst setup paths of each level alone at SS in func, the tile by its
# netlist and the top with the tile's timing view, and of the flat run.
# PATH_TABLE_TILE and PATH_TABLE_TOP name the builds to read, so that an
# earlier release can be read at this grade alike.
PATH_TABLE_TILE ?= $(FLAT_TILE_DIR)
PATH_TABLE_TOP  ?= $(FLAT_SCORER_DIR)
PATH_TABLE_FLAT ?= $(FLAT_OUT)
PATH_TABLE_OUT  ?= $(FLAT_OUT)/path_table

.PHONY: path-table
path-table:
	CORNERS=ss PATH_LEVEL=tile LEVEL_SPEF=$(abspath $(PATH_TABLE_TILE)/final.spef) \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) NUM_CORES=$(FLAT_THREADS) path-table-session \
	  SESSION_DIR=$(PATH_TABLE_OUT)/tile SESSION_NETLIST=$(PATH_TABLE_TILE)/final.v SESSION_SDC=$(TILE_FUNC_SDC)
	CORNERS=ss PATH_LEVEL=top LEVEL_SPEF=$(abspath $(PATH_TABLE_TOP)/final.spef) \
	  TILE_LIB=$(abspath $(PATH_TABLE_TILE)/views/gbdt_tile_ss.lib) \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) NUM_CORES=$(FLAT_THREADS) path-table-session \
	  SESSION_DIR=$(PATH_TABLE_OUT)/top SESSION_NETLIST=$(PATH_TABLE_TOP)/final.v SESSION_SDC=$(SCORER_FUNC_SDC)
	$(PYTHON) scripts/path_table.py --level tile $(PATH_TABLE_OUT)/tile/reports/paths_table.rpt \
	  --level top $(PATH_TABLE_OUT)/top/reports/paths_table.rpt \
	  --level flat $(PATH_TABLE_FLAT)/func_ss/reports/paths_table.rpt --out $(PATH_TABLE_OUT)/table.txt

.PHONY: path-table-session
path-table-session:
	$(call layout,flow/path_table.tcl,$(SESSION_DIR),path_table,$(SESSION_NETLIST),$(SESSION_SDC))
