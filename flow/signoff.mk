.PHONY: flat-timing handoff handoff-check power-mbist signoff-mbist floorplan-final drc-extra gds-digest clock-power clock-pictures

# FLAT TIMING
# Both levels at once, from the final netlists and parasitics of the whole sign-off runs. The script's settings
# say how to run it alone.
flat-timing:
	FLAT_CHAN_DIR=$(SIGNOFF_OUT)/dorado_chan FLAT_EXC_DIR=$(SIGNOFF_OUT)/dorado_exc FLAT_OUT=build/flat \
	  sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl

# CLOCK POWER
# The clock network's share of each level's signed-off full-load window.
clock-power:
	$(foreach level,dorado_chan dorado_exc,POWER_DIR=$(SIGNOFF_OUT)/$(level) openroad -no_init -exit flow/scripts/clock_power.tcl &&) true

# CLOCK TREE PICTURES
# Each level's clock_core tree at slow in the functional mode, from the whole sign-off run's database and
# extraction: the tree viewer's drawing and the layout with the clock nets alone, cut to 32 colours.
CLOCK_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads 1 flow/scripts/clock_picture.tcl
PICTURE_LIBS_dorado_chan = $(CHECK_LIBS)
PICTURE_LIBS_dorado_exc = $(EXC_SLOW_LIBS)
PICTURE_WIDTH_dorado_chan = 1400
PICTURE_WIDTH_dorado_exc = 2400

clock-pictures:
	$(foreach level,dorado_chan dorado_exc,PICTURE_LIBS="$(PICTURE_LIBS_$(level))" \
	  PICTURE_ODB=$(SIGNOFF_OUT)/$(level)/layout/final.odb PICTURE_SPEF=$(SIGNOFF_OUT)/$(level)/parasitics/slow_1p08V_125C.spef \
	  PICTURE_SDC=constraints/$(level)/func.sdc PICTURE_WIDTH=$(PICTURE_WIDTH_$(level)) \
	  PICTURE_TREE_PNG=$(FLOW_WORK)/$(level)_clock_tree.png PICTURE_LAYOUT_PNG=$(FLOW_WORK)/$(level)_clock_layout.png \
	  $(CLOCK_PICTURE) > $(FLOW_WORK)/$(level)_clock_picture.log 2>&1 && \
	  convert $(FLOW_WORK)/$(level)_clock_tree.png -colors 32 PNG8:runs/$(level)_clock_tree.png && \
	  convert $(FLOW_WORK)/$(level)_clock_layout.png -colors 32 PNG8:runs/$(level)_clock_layout.png &&) true

# HAND-OFF VIEWS
# Each level's folder gets its GDS, abstract, Liberty and parasitics per corner, final netlist and an SDC for each
# mode and corner. The SDCs are written by write_sdc once the mode's constraints are read on the whole run's own
# database and that corner's extraction. The port budgets then stand as plain commands against the register that
# sign-off took as the mean arrival at that corner. The flow's 6_final.odb would give other clock latencies, and
# another register.
HANDOFF = build/handoff
HANDOFF_LOGS = build/handoff_logs
EXC_VIEWS = build/views/dorado_exc
# The top's final folder, as signoff/dorado_exc.toml names it
EXC_LAYOUT = $(EXC_FINAL)
SIGNOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
SIGNOFF_MODES = func mbist shift capture
HANDOFF_JOBS ?= 4
HANDOFF_SDC = openroad -no_init -threads 2 -exit flow/scripts/handoff_sdc.tcl

# $(1) level, $(2) its GDS, $(3) the folder of its LEF and Liberty views, $(4) the whole run's database, $(5) the
# folder of the partition's views for the top, or nothing
define handoff_level
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)
missing=0; \
take() { if [ -f "$$1" ]; then cp "$$1" "$$2"; else echo "handoff: missing $$1"; missing=$$((missing + 1)); fi; }; \
take $(2) $(HANDOFF)/$(1)/$(1).gds; \
take $(3)/$(1).lef $(HANDOFF)/$(1)/$(1).lef; \
take $(SIGNOFF_OUT)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v; \
for pair in $(SIGNOFF_CORNERS); do \
  corner=$${pair%%:*}; \
  take $(3)/$(1)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib; \
  take $(SIGNOFF_OUT)/$(1)/parasitics/$${pair#*:}.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
done; \
[ $$missing -eq 0 ] || { echo "handoff: $(1) is incomplete"; exit 1; }
rm -rf $(HANDOFF_LOGS)/$(1)
mkdir -p $(HANDOFF_LOGS)/$(1)
( $(foreach corner,slow typ fast,$(foreach mode,$(SIGNOFF_MODES),\
  echo "$(corner) $(mode) $(VIEW_LIBS_$(corner)) $(if $(5),$(5)/dorado_chan_$(corner).lib)";)) ) > $(HANDOFF_LOGS)/$(1)/sessions
tr '\n' '\0' < $(HANDOFF_LOGS)/$(1)/sessions | xargs -0 -P $(HANDOFF_JOBS) -I {} bash -c \
  'read -r corner mode libs <<< "$$1"; \
  HANDOFF_LIBS="$$libs" HANDOFF_ODB=$(4) HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef \
  HANDOFF_MODE_SDC=constraints/$(1)/$$mode.sdc HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc \
  $(HANDOFF_SDC) > $(HANDOFF_LOGS)/$(1)/sdc_$${mode}_$$corner.log 2>&1 || \
  { echo "handoff: write_sdc failed for $(1) $$mode $$corner"; exit 1; }' _ {}
endef

# The top's views are written afresh each time, as the partition's are: one corner to a session, without the
# ports' driving cells, and with the partition read through its own views. The abstract comes with the slow view.
# Nothing upstream is rebuilt here, so the views always match the layouts that were signed off. The hand-off set
# is then timed in plain sta sessions and held to the whole runs' worst slacks.
handoff:
	rm -rf $(EXC_VIEWS)
	mkdir -p $(EXC_VIEWS)
	$(foreach corner,slow typ fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner)) $(CHAN_FINAL)/dorado_chan_$(corner).lib" \
	  VIEW_ODB=$(EXC_LAYOUT)/6_final.odb VIEW_SDC=$(EXC_LAYOUT)/6_final.sdc VIEW_DIR=$(EXC_VIEWS) \
	  VIEW_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  openroad -no_init -threads 4 -exit flow/scripts/chan_views.tcl &&) true
	$(call handoff_level,dorado_chan,$(CHAN_FINAL)/6_final.gds,$(CHAN_FINAL),$(SIGNOFF_OUT)/dorado_chan/layout/final.odb,)
	$(call handoff_level,dorado_exc,$(EXC_LAYOUT)/6_final.gds,$(EXC_VIEWS),$(SIGNOFF_OUT)/dorado_exc/layout/final.odb,$(CHAN_FINAL))
	HANDOFF_ODB=$(CHAN_FINAL)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/dorado_chan/dorado_chan_supply.v \
	  openroad -no_init -threads 1 -exit flow/scripts/supply_netlist.tcl
	HANDOFF_ODB=$(EXC_LAYOUT)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/dorado_exc/dorado_exc_supply.v \
	  openroad -no_init -threads 1 -exit flow/scripts/supply_netlist.tcl
	$(MAKE) --no-print-directory handoff-check
	ls -l $(HANDOFF)/dorado_chan $(HANDOFF)/dorado_exc

# The hand-off set alone, in plain sta: the kit's Liberty, one level's netlist and SPEF, the partition's Liberty for
# the top and one mode SDC. Setup at slow and hold at fast must come within 5 ps of the whole runs.
handoff-check:
	HANDOFF_JOBS=$(HANDOFF_JOBS) flow/checks/check_handoff.sh $(HANDOFF) $(SIGNOFF_OUT)

# WHOLE SIGN-OFF
# Every level is built from the checkout to GDS, signed off whole, released and checked by the project's own
# scripts on the final layouts: release 1.1.1's design and release 1.2's ECO on it (flow/eco.mk). It takes hours
# and stays out of CI. Each step is a target of its own, with the steps that it reads as prerequisites, and make
# runs up to SIGNOFF_STEPS of them side by side, so the ECO's function checks go beside the partition's build, the
# ECO's layout beside the top's, and each level's runs as soon as its layout is built. A failed step does not
# stop the others, except that nothing is judged once a build step has failed. The whole runs sign off the
# full-load window. The partition's all-macro MBIST window is a whole run of its own under the name
# dorado_chan-mbist, so that its record holds that window's figures, and the top's MBIST window, a run of the
# power and ir checks, takes the partition's power from its report. The top takes a partition's power only from a
# run that read the partition's GDS, which a run of the power and ir checks alone does not.
SIGNOFF_JOBS ?= 7
SIGNOFF_STEPS ?= 4
# The whole runs write their figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS = $(SIGNOFF_OUT)/make
SIGNOFF_DONE = $(SIGNOFF_LOGS)/done
# A step's own make runs its recipes one at a time, as the flow has always run them.
STEP_MAKE = $(MAKE) -j1 --no-print-directory
MBIST_ARGS = -D power_run=mbist -D power_mode=mbist -D power_window=mbist
CHAN_MBIST = signoff run signoff/dorado_chan.toml -j $(SIGNOFF_JOBS) $(MBIST_ARGS) -D run_name=dorado_chan-mbist \
  $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dorado_chan.mbist
# A top run that finds no partition power of its own counts the partitions at their Liberty power, says so in a
# note, and passes. The step fails on that note.
EXC_MBIST = signoff run signoff/dorado_exc.toml -j $(SIGNOFF_JOBS) --only power,ir $(MBIST_ARGS) \
  -D chan_report=$(SIGNOFF_OUT)/dorado_chan.mbist/report.json --out $(SIGNOFF_OUT)/dorado_exc.mbist && \
  ! grep -n "are estimates" $(SIGNOFF_OUT)/dorado_exc.mbist/report.json
CHAN_RELEASE = signoff run signoff/dorado_chan.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/dorado_chan.release
EXC_RELEASE = signoff run signoff/dorado_exc.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/dorado_exc.release
GATE_FINAL = GATE_CHAN_DESIGN=$(CHAN_FINAL)/6_final.odb GATE_EXC_DESIGN=$(EXC_LAYOUT)/6_final.odb

# $(1) step, $(2) the verdict that a sign-off run must end with (PASS, or PARTIAL for a run of some checks), or
# nothing for the project's own scripts, $(3) command. A step passes only when its command exits 0 and, for a
# sign-off run, its last line gives that verdict with nothing open. The summary keeps each step's word and the
# last line that it printed. Nothing is judged once a build step has failed.
define signoff_step
@echo "== $(1) $$(date +%H:%M)"; \
if grep -q '^build_\S* [^p]' $(SIGNOFF_LOGS)/summary; then \
  echo "$(1) skipped" >> $(SIGNOFF_LOGS)/summary; \
else \
  ( $(3) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  status=$$?; \
  last=$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log); \
  word=pass; \
  if [ $$status -ne 0 ]; then \
    word=FAIL; \
  elif [ -n "$(2)" ] && { [[ ! $$last =~ ^SIGNOFF\ $(2)\  ]] || [[ $$last == *"open:"* ]]; }; then \
    word=FAIL; \
  fi; \
  echo "$(1) $$word $$last" >> $(SIGNOFF_LOGS)/summary; \
  echo "$(1) $$word $$(date +%H:%M) $$last"; \
fi
endef

# $(1) goal, $(2) its steps in the order that the summary lists them. The summary is printed in that order, and
# the exit status is 0 only when every step has a line and every line passes.
define signoff_graph
@[ -z "$$CI" ] || { echo "make $(1) takes hours and does not run in CI"; exit 1; }
@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_DONE); touch $(SIGNOFF_LOGS)/summary
@git rev-parse HEAD > $(SIGNOFF_LOGS)/commit; git status --porcelain > $(SIGNOFF_LOGS)/changes
@$(MAKE) --no-print-directory -k -j $(SIGNOFF_STEPS) $(addprefix $(SIGNOFF_DONE)/,$(2)) || true
@echo; echo "make $(1) at $$(cat $(SIGNOFF_LOGS)/commit), logs in $(SIGNOFF_LOGS)"; \
missing=0; \
for step in $(2); do \
  line=$$(grep -m1 "^$$step " $(SIGNOFF_LOGS)/summary) || { line="$$step MISSING"; missing=1; }; \
  read -r name word last <<< "$$line"; printf "%-16s %-8s %s\n" "$$name" "$$word" "$$last"; \
done; \
[ $$missing -eq 0 ] && ! grep -qvE '^\S+ pass' $(SIGNOFF_LOGS)/summary
endef

# The steps in the order in which make takes them up when several are ready: the builds and the chain that ends in
# the ECO's top first, the gate-level checks, which take a core each for about an hour, last.
SIGNOFF_ORDER = build_chan build_eco_src build_exc build_eco_chan eco_function dorado_chan chan_mbist eco_chan \
  eco_chan_mbist release_1_1_gds build_eco_exc eco_exc dorado_exc eco_exc_release eco_flat_timing eco_handoff \
  exc_release flat_timing handoff exc_mbist eco_exc_mbist chan_release eco_chan_release eco_antenna_chan \
  eco_antenna_exc antenna_chan antenna_exc floorplan scan_shift xprop mbist_gate eco_floorplan eco_scan_shift \
  eco_xprop eco_mbist_gate

.PHONY: signoff
signoff:
	$(call signoff_graph,signoff,$(SIGNOFF_ORDER))

# Release 1.1.1's steps
$(SIGNOFF_DONE)/build_chan:
	$(call signoff_step,build_chan,,$(STEP_MAKE) flow-chan-views)
	@touch $@
$(SIGNOFF_DONE)/dorado_chan: $(SIGNOFF_DONE)/build_chan
	$(call signoff_step,dorado_chan,PASS,signoff run signoff/dorado_chan.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD))
	@touch $@
$(SIGNOFF_DONE)/chan_mbist: $(SIGNOFF_DONE)/dorado_chan
	$(call signoff_step,chan_mbist,PASS,$(CHAN_MBIST))
	@touch $@
$(SIGNOFF_DONE)/chan_release: $(SIGNOFF_DONE)/chan_mbist
	$(call signoff_step,chan_release,PASS,$(CHAN_RELEASE))
	@touch $@
$(SIGNOFF_DONE)/build_exc: $(SIGNOFF_DONE)/build_chan
	$(call signoff_step,build_exc,,$(STEP_MAKE) flow-exc-eco)
	@touch $@
$(SIGNOFF_DONE)/exc_mbist: $(SIGNOFF_DONE)/chan_mbist $(SIGNOFF_DONE)/build_exc
	$(call signoff_step,exc_mbist,PARTIAL,$(EXC_MBIST))
	@touch $@
# The whole runs write runs/signoff.csv one at a time, and the top's levels check reads the partition's whole run.
$(SIGNOFF_DONE)/dorado_exc: $(SIGNOFF_DONE)/build_exc $(SIGNOFF_DONE)/chan_mbist
	$(call signoff_step,dorado_exc,PASS,signoff run signoff/dorado_exc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD))
	@touch $@
$(SIGNOFF_DONE)/exc_release: $(SIGNOFF_DONE)/dorado_exc
	$(call signoff_step,exc_release,PASS,$(EXC_RELEASE))
	@touch $@
$(SIGNOFF_DONE)/flat_timing: $(SIGNOFF_DONE)/dorado_exc
	$(call signoff_step,flat_timing,,$(STEP_MAKE) flat-timing)
	@touch $@
$(SIGNOFF_DONE)/handoff: $(SIGNOFF_DONE)/dorado_exc
	$(call signoff_step,handoff,,$(STEP_MAKE) handoff)
	@touch $@
$(SIGNOFF_DONE)/antenna_chan: $(SIGNOFF_DONE)/build_chan
	$(call signoff_step,antenna_chan,,$(STEP_MAKE) antenna-gds-chan)
	@touch $@
$(SIGNOFF_DONE)/antenna_exc: $(SIGNOFF_DONE)/build_exc
	$(call signoff_step,antenna_exc,,$(STEP_MAKE) antenna-gds-exc)
	@touch $@
# The gate-level checks take a core each, one after another.
$(SIGNOFF_DONE)/floorplan: $(SIGNOFF_DONE)/build_exc
	$(call signoff_step,floorplan,,$(STEP_MAKE) floorplan-final)
	@touch $@
$(SIGNOFF_DONE)/scan_shift: $(SIGNOFF_DONE)/floorplan
	$(call signoff_step,scan_shift,,$(STEP_MAKE) scan-shift $(GATE_FINAL))
	@touch $@
$(SIGNOFF_DONE)/xprop: $(SIGNOFF_DONE)/scan_shift
	$(call signoff_step,xprop,,$(STEP_MAKE) xprop $(GATE_FINAL))
	@touch $@
$(SIGNOFF_DONE)/mbist_gate: $(SIGNOFF_DONE)/xprop
	$(call signoff_step,mbist_gate,,$(STEP_MAKE) mbist-gate $(GATE_FINAL))
	@touch $@

# MBIST POWER
power-mbist:
	$(CHAN_MBIST)
	$(EXC_MBIST)

# Both MBIST windows as steps of their own, on levels that are already built and signed off whole.
signoff-mbist:
	@mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/summary
	$(call signoff_step,chan_mbist,PASS,$(CHAN_MBIST))
	$(call signoff_step,exc_mbist,PARTIAL,$(EXC_MBIST))
	@cat $(SIGNOFF_LOGS)/summary; ! grep -qvE '^\S+ pass' $(SIGNOFF_LOGS)/summary

# FLOORPLAN, SCAN AND HOLD BUFFERS ON THE FINAL LAYOUTS
floorplan-final:
	CHECK_ODB=$(CHAN_FINAL)/6_final.odb CHECK_CONFIG=flow/dorado_chan/config.mk CHECK_LEGAL=1 \
	  openroad -no_init -threads 1 -exit flow/checks/check_chan_floorplan.tcl
	CHECK_ODB=$(EXC_LAYOUT)/6_final.odb CHECK_CONFIG=flow/dorado_exc/config.mk CHECK_CHAN_ODB=$(CHAN_FINAL)/6_final.odb \
	  openroad -no_init -threads 1 -exit flow/checks/check_exc_floorplan.tcl

# DRC WITH THE EXTRA RULE SETS
# The top's whole run leaves the deck's extra rule sets out. This runs drc alone with them, from the top's
# configuration without its [decks] table and with a time-out that fits a working day.
DRC_EXTRA_PATIENCE ?= 1.3
DRC_EXTRA_JOBS ?= 4
DRC_EXTRA = build/drc_extra

drc-extra:
	mkdir -p $(DRC_EXTRA)
	{ echo "patience = $(DRC_EXTRA_PATIENCE)"; echo 'name = "dorado_exc"'; sed '/^\[decks\]/,$$d' signoff/dorado_exc.toml; } \
	  > $(DRC_EXTRA)/dorado_exc.toml
	$(PYTHON) flow/scripts/gds_digest.py $(EXC_LAYOUT)/6_final.gds $(CHAN_FINAL)/6_final.gds | tee $(DRC_EXTRA)/checked_gds.sha256
	signoff run $(DRC_EXTRA)/dorado_exc.toml -j $(DRC_EXTRA_JOBS) --only drc --out $(SIGNOFF_OUT)/dorado_exc.drc_extra

# LAYOUT DIGESTS
# The GDS of both levels, hashed with their write dates set to zero, so that two builds of one layout agree.
gds-digest:
	$(PYTHON) flow/scripts/gds_digest.py $(CHAN_FINAL)/6_final.gds $(EXC_LAYOUT)/6_final.gds

# STRICT ANTENNA CHECK
# check_antennas sees neither an SRAM's nor a partition's own metal and gates, so each level's GDS also goes through
# a strict copy of the kit's antenna deck (flow/checks/antenna_gds.sh), in which a diode or driver protects a gate
# only from the metal that joins it. The check must fail on two small layouts and pass on a third
# (tests/cases/antenna).
ANTENNA_OUT = build/antenna
ANTENNA_THREADS ?= 4
.PHONY: antenna-gds antenna-gds-chan antenna-gds-exc antenna-cases

antenna-gds-chan:
	flow/checks/antenna_gds.sh $(CHAN_FINAL)/6_final.gds dorado_chan $(ANTENNA_OUT)/dorado_chan $(ANTENNA_THREADS) \
	  $(CHAN_FINAL)/6_final.odb

antenna-gds-exc:
	flow/checks/antenna_gds.sh $(EXC_LAYOUT)/6_final.gds dorado_exc $(ANTENNA_OUT)/dorado_exc $(ANTENNA_THREADS) \
	  $(EXC_LAYOUT)/6_final.odb

antenna-gds: antenna-gds-chan antenna-gds-exc

antenna-cases:
	rm -rf $(ANTENNA_OUT)/cases && mkdir -p $(ANTENNA_OUT)/cases
	klayout -b -r tests/cases/antenna/cases.py -rd out=$(ANTENNA_OUT)/cases
	! flow/checks/antenna_gds.sh $(ANTENNA_OUT)/cases/bare.gds antenna_case $(ANTENNA_OUT)/cases/bare 2
	flow/checks/antenna_gds.sh $(ANTENNA_OUT)/cases/diode.gds antenna_case $(ANTENNA_OUT)/cases/diode 2
	! flow/checks/antenna_gds.sh $(ANTENNA_OUT)/cases/late.gds antenna_case $(ANTENNA_OUT)/cases/late 2
	grep -q "307.7 on Metal1" $(ANTENNA_OUT)/cases/bare/summary.txt
	grep -q "307.7 on Metal1" $(ANTENNA_OUT)/cases/late/summary.txt
	@echo "antenna check: fails the bare and late-diode cases and passes the diode case"
