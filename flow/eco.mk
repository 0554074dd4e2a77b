# RELEASE 1.2 ECO
# Release 1.2 changes the resampler's filter as an ECO on release 1.1. The frozen sources stay as they are, and
# build/eco/src is a copy of them with the patch in eco/ applied, the vectors that the patched model writes, and a
# build folder of its own for the ECO's databases and sign-off runs. The copy is laid again when the patch or any
# tracked file changes. Its build folder is kept, and so are the dates of the files whose content is unchanged.
ECO_PATCH = eco/resampler.patch
ECO_SRC = build/eco/src
ECO_BUILD = $(ECO_SRC)/build
ECO_STAGE = build/eco/stage
ECO_JOBS ?= 8

.PHONY: eco-src eco-src-lay eco-bench eco-mutants eco-coverage eco-filter eco-unit eco-check-function

# The copy is keyed on the content of every tracked file and the patch, as the flow's stages are. Within make
# signoff it is laid once, in its first step, and the later steps keep it (ECO_SRC_KEEP), since the whole runs
# write their record into the checkout while the ECO's steps read the copy.
eco-src:
	@key=$$(git ls-files -z | xargs -0 sha1sum | sha1sum | cut -c1-40); \
	if [ -n "$(ECO_SRC_KEEP)" ] && [ -f $(ECO_SRC)/.key ]; then \
	  echo "eco: $(ECO_SRC) kept as laid at the start of this run"; \
	elif [ "$$key" = "$$(cat $(ECO_SRC)/.key 2>/dev/null)" ]; then \
	  echo "eco: $(ECO_SRC) is up to date"; \
	else \
	  $(MAKE) --no-print-directory eco-src-lay && echo $$key > $(ECO_SRC)/.key; \
	fi

eco-src-lay:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE)
	git ls-files -z | xargs -0 cp --parents --preserve=timestamps -t $(ECO_STAGE)
	patch -p1 -s -d $(ECO_STAGE) < $(ECO_PATCH)
	cd $(ECO_STAGE) && $(PYTHON) model/gen_tables.py --output tables_check.sv > /dev/null
	cmp $(ECO_STAGE)/tables_check.sv $(ECO_STAGE)/rtl/dorado_tables_pkg.sv || \
	  { echo "eco: the patched table generator does not reproduce the patched package"; exit 1; }
	rm $(ECO_STAGE)/tables_check.sv
	cd $(ECO_STAGE) && $(PYTHON) model/gen_cases.py > /dev/null && $(PYTHON) model/gen_resampler_cases.py > /dev/null
	mkdir -p $(ECO_SRC)
	# Files are compared by content, and only those that differ take a new date, so that a stage of the ECO's flow
	# runs again only when the content of its inputs changes: the patch dates every file that it changes anew.
	rsync -rlpgoD --checksum --delete --exclude /build --exclude /.key $(ECO_STAGE)/ $(ECO_SRC)/
	rm -rf $(ECO_STAGE)

# FUNCTION
# The ECO's runs start from the copy's root, which has no locked folder beside it, so its lock item reads N/A. The
# frozen design's lock check compares the limits and bench that the copy shares with it.
eco-bench: eco-src
	cd $(ECO_SRC) && signoff run signoff/dorado_exc_eco.toml -j $(ECO_JOBS) --only lock,design,bench \
	  --out build/signoff/dorado_exc_eco.bench
	cd $(ECO_SRC) && signoff run signoff/dorado_chan_eco.toml -j $(ECO_JOBS) --only lock,design,bench \
	  --out build/signoff/dorado_chan_eco.bench

eco-mutants: eco-src
	cd $(ECO_SRC) && signoff run signoff/dorado_exc_eco.toml -j $(ECO_JOBS) --only mutants \
	  --out build/signoff/dorado_exc_eco.mutants
	cd $(ECO_SRC) && signoff run signoff/dorado_chan_eco.toml -j $(ECO_JOBS) --only mutants \
	  --out build/signoff/dorado_chan_eco.mutants

eco-coverage: eco-src
	cd $(ECO_SRC) && signoff run signoff/dorado_exc_eco.toml -j $(ECO_JOBS) --only coverage \
	  --out build/signoff/dorado_exc_eco.coverage
	cd $(ECO_SRC) && signoff run signoff/dorado_chan_eco.toml -j $(ECO_JOBS) --only coverage \
	  --out build/signoff/dorado_chan_eco.coverage

# The resampler's figures on the patched package, and MER from the reference receiver. Both must also fail on the
# frozen package, which eco-filter-fails shows.
eco-filter: eco-src
	cd $(ECO_SRC) && $(PYTHON) model/gen_tables.py --check
	cd $(ECO_SRC) && $(PYTHON) model/mer_check.py

eco-filter-fails: eco-src
	cd $(ECO_SRC) && ! $(PYTHON) model/gen_tables.py --check --tables $(CURDIR)/rtl/dorado_tables_pkg.sv
	cd $(ECO_SRC) && ! $(PYTHON) model/mer_check.py --tables $(CURDIR)/rtl/dorado_tables_pkg.sv

# The resampler's own bench: impulse, tone, random samples and restarts against the model.
eco-unit: eco-src
	cd $(ECO_SRC) && bash tests/bench/resampler_bench.sh

eco-check-function: eco-bench eco-unit eco-filter eco-filter-fails eco-mutants eco-coverage

# LAYOUT
# The ECO's databases live in the copy's own build folder, laid out as the frozen flow lays out its own, so that
# the frozen targets (views, gate-level checks, flat timing, hand-off) run in the copy on the ECO's layouts. Release
# 1.1's final databases and the top's synthesis are the start.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC)
ECO_START = $(ECO_BUILD)/start

.PHONY: eco-start-chan eco-start-exc eco-chan eco-exc eco-exc-only eco-layout

# The partition's start is taken once the partition is built, the top's once the top is.
eco-start-chan: eco-src
	mkdir -p $(ECO_START)
	cp -p $(CHAN_FINAL)/6_final.odb $(ECO_START)/dorado_chan.odb

eco-start-exc: eco-src
	mkdir -p $(ECO_START)
	cp -p $(EXC_FINAL)/6_final.odb $(ECO_START)/dorado_exc.odb
	cp -p $(EXC_FINAL)/6_final.sdc $(ECO_START)/dorado_exc.sdc
	cp -p $(EXC_ROUTED)/1_2_yosys.v $(ECO_START)/dorado_exc.v

# The partition: the resampler swapped on release 1.1's final database, then its views, one corner a session.
# flow/resampler_eco.mk is read only in the copy, where its final database takes the frozen flow's place.
# Every call of the fragment names release 1.1's partition as the start: in the copy, its own CHAN_FINAL is the
# ECO's result.
ECO_RS_MAKE = $(ECO_MAKE) -f Makefile -f flow/resampler_eco.mk RS_ECO_INPUT=$(CHAN_FINAL) \
  RS_ECO_BASE_SYNTH=$(CHAN_ROUTED)/1_2_yosys.v

eco-chan: eco-start-chan
	$(ECO_RS_MAKE) rs-eco

# The top: release 1.1's final database, repaired against the partition's new views by release 1.1's ECO rounds
# (rs-eco-exc in flow/resampler_eco.mk), and merged again with the partition's new GDS.
# eco-exc-only takes the partition's ECO as built, so that make signoff can run it while the partition's runs
# read that layout.
eco-exc: eco-chan
	$(MAKE) --no-print-directory eco-exc-only

eco-exc-only: eco-start-exc
	mkdir -p $(ECO_START)/dorado_exc
	ln -sf ../dorado_exc.odb $(ECO_START)/dorado_exc/6_final.odb
	cp -p $(ECO_START)/dorado_exc.sdc $(ECO_START)/dorado_exc/6_final.sdc
	$(ECO_RS_MAKE) rs-eco-exc

eco-layout: eco-exc

# RELEASE 1.1 REBUILT
# The frozen design's GDS of both levels must equal release 1.1's, whose digests eco/frozen_gds.sha256 holds.
gds-check:
	diff <($(PYTHON) flow/scripts/gds_digest.py $(CHAN_FINAL)/6_final.gds $(EXC_LAYOUT)/6_final.gds | cut -d' ' -f1) \
	  <(grep -v '^#' eco/frozen_gds.sha256 | cut -d' ' -f1) && echo "release 1.1's GDS rebuilt exactly"

# ECO SIGN-OFF
# make signoff runs these steps beside release 1.1.1's, on the same build, and they go into the same summary, so
# that the exit status of make signoff covers every level of both. make signoff-eco runs them alone, with the build
# steps that they read, into a summary of its own. The ECO's whole, release and MBIST-window runs go from the copy's
# root into its own build/signoff, under the frozen runs' folder names, so that the frozen targets for the
# gate-level checks, flat timing and the hand-off run in the copy on the ECO's layouts. Its record rows are its
# own, under the ECO's names. The copy is laid first, alone, since the function checks and the layout both read
# it. The top's levels check reads the partition's whole run, and its MBIST window the partition's MBIST run.
ECO_SIGNOFF = cd $(ECO_SRC) && signoff run
ECO_CHAN_WHOLE = $(ECO_SIGNOFF) signoff/dorado_chan_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/dorado_chan
ECO_CHAN_MBIST = $(ECO_SIGNOFF) signoff/dorado_chan_eco.toml -j $(SIGNOFF_JOBS) $(MBIST_ARGS) \
  -D run_name=dorado_chan_eco-mbist $(SIGNOFF_RECORD) --out build/signoff/dorado_chan.mbist
ECO_CHAN_RELEASE = $(ECO_SIGNOFF) signoff/dorado_chan_eco.toml -j $(SIGNOFF_JOBS) --release \
  --out build/signoff/dorado_chan.release
ECO_EXC_WHOLE = $(ECO_SIGNOFF) signoff/dorado_exc_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/dorado_exc
ECO_EXC_RELEASE = $(ECO_SIGNOFF) signoff/dorado_exc_eco.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/dorado_exc.release
ECO_EXC_MBIST = $(ECO_SIGNOFF) signoff/dorado_exc_eco.toml -j $(SIGNOFF_JOBS) --only power,ir $(MBIST_ARGS) \
  -D chan_report=build/signoff/dorado_chan.mbist/report.json --out build/signoff/dorado_exc.mbist && \
  ! grep -n "are estimates" build/signoff/dorado_exc.mbist/report.json
ECO_GATE = GATE_CHAN_DESIGN=build/flow/results/ihp-sg13g2/dorado_chan/eco/6_final.odb \
  GATE_EXC_DESIGN=build/flow/results/ihp-sg13g2/dorado_exc/eco/6_final.odb
ECO_STEP_MAKE = $(STEP_MAKE) ECO_SRC_KEEP=1
ECO_COPY_MAKE = $(STEP_MAKE) -C $(ECO_SRC)

# The ECO's steps of SIGNOFF_ORDER, with the two build steps that they read.
ECO_ORDER = $(filter build_chan build_exc build_eco% release_1_1_gds eco_%,$(SIGNOFF_ORDER))

.PHONY: gds-check signoff-eco

signoff-eco:
	$(call signoff_graph,signoff-eco,$(ECO_ORDER))

$(SIGNOFF_DONE)/release_1_1_gds: $(SIGNOFF_DONE)/build_exc
	$(call signoff_step,release_1_1_gds,,$(STEP_MAKE) gds-check)
	@touch $@
$(SIGNOFF_DONE)/build_eco_src:
	$(call signoff_step,build_eco_src,,$(STEP_MAKE) eco-src)
	@touch $@
$(SIGNOFF_DONE)/eco_function: $(SIGNOFF_DONE)/build_eco_src
	$(call signoff_step,eco_function,,$(ECO_STEP_MAKE) eco-check-function)
	@touch $@
# The partition's ECO starts once release 1.1.1's partition is built, beside the top's build.
$(SIGNOFF_DONE)/build_eco_chan: $(SIGNOFF_DONE)/build_chan $(SIGNOFF_DONE)/build_eco_src
	$(call signoff_step,build_eco_chan,,$(ECO_STEP_MAKE) eco-chan)
	@touch $@
$(SIGNOFF_DONE)/build_eco_exc: $(SIGNOFF_DONE)/build_exc $(SIGNOFF_DONE)/build_eco_chan
	$(call signoff_step,build_eco_exc,,$(ECO_STEP_MAKE) eco-exc-only)
	@touch $@
$(SIGNOFF_DONE)/eco_chan: $(SIGNOFF_DONE)/build_eco_chan
	$(call signoff_step,eco_chan,PASS,$(ECO_CHAN_WHOLE))
	@touch $@
$(SIGNOFF_DONE)/eco_chan_mbist: $(SIGNOFF_DONE)/eco_chan
	$(call signoff_step,eco_chan_mbist,PASS,$(ECO_CHAN_MBIST))
	@touch $@
$(SIGNOFF_DONE)/eco_chan_release: $(SIGNOFF_DONE)/eco_chan_mbist
	$(call signoff_step,eco_chan_release,PASS,$(ECO_CHAN_RELEASE))
	@touch $@
# The whole runs write the copy's runs/signoff.csv one at a time.
$(SIGNOFF_DONE)/eco_exc: $(SIGNOFF_DONE)/build_eco_exc $(SIGNOFF_DONE)/eco_chan_mbist
	$(call signoff_step,eco_exc,PASS,$(ECO_EXC_WHOLE))
	@touch $@
$(SIGNOFF_DONE)/eco_exc_mbist: $(SIGNOFF_DONE)/build_eco_exc $(SIGNOFF_DONE)/eco_chan_mbist
	$(call signoff_step,eco_exc_mbist,PARTIAL,$(ECO_EXC_MBIST))
	@touch $@
$(SIGNOFF_DONE)/eco_exc_release: $(SIGNOFF_DONE)/eco_exc
	$(call signoff_step,eco_exc_release,PASS,$(ECO_EXC_RELEASE))
	@touch $@
$(SIGNOFF_DONE)/eco_flat_timing: $(SIGNOFF_DONE)/eco_exc
	$(call signoff_step,eco_flat_timing,,$(ECO_COPY_MAKE) flat-timing)
	@touch $@
$(SIGNOFF_DONE)/eco_handoff: $(SIGNOFF_DONE)/eco_exc
	$(call signoff_step,eco_handoff,,$(ECO_COPY_MAKE) handoff)
	@touch $@
$(SIGNOFF_DONE)/eco_antenna_chan: $(SIGNOFF_DONE)/build_eco_chan
	$(call signoff_step,eco_antenna_chan,,$(ECO_COPY_MAKE) antenna-gds-chan)
	@touch $@
$(SIGNOFF_DONE)/eco_antenna_exc: $(SIGNOFF_DONE)/build_eco_exc
	$(call signoff_step,eco_antenna_exc,,$(ECO_COPY_MAKE) antenna-gds-exc)
	@touch $@
$(SIGNOFF_DONE)/eco_floorplan: $(SIGNOFF_DONE)/build_eco_exc
	$(call signoff_step,eco_floorplan,,$(ECO_COPY_MAKE) floorplan-final)
	@touch $@
$(SIGNOFF_DONE)/eco_scan_shift: $(SIGNOFF_DONE)/eco_floorplan
	$(call signoff_step,eco_scan_shift,,$(ECO_COPY_MAKE) scan-shift $(ECO_GATE))
	@touch $@
$(SIGNOFF_DONE)/eco_xprop: $(SIGNOFF_DONE)/eco_scan_shift
	$(call signoff_step,eco_xprop,,$(ECO_COPY_MAKE) xprop $(ECO_GATE))
	@touch $@
$(SIGNOFF_DONE)/eco_mbist_gate: $(SIGNOFF_DONE)/eco_xprop
	$(call signoff_step,eco_mbist_gate,,$(ECO_COPY_MAKE) mbist-gate $(ECO_GATE))
	@touch $@

# The release run: make signoff with its exit status written into its own log.
release-run:
	@mkdir -p $(SIGNOFF_OUT); status=0; $(MAKE) --no-print-directory signoff || status=$$?; \
	echo "make signoff exit status $$status" | tee $(SIGNOFF_OUT)/make_status; exit $$status
