# RELEASE 1.2 ECO
# Release 1.2 changes the resampler's filter as an ECO on release 1.1. The frozen sources stay as they are, and
# build/eco/src is a copy of them with the patch in eco/ applied, the vectors that the patched model writes, and a
# build folder of its own for the ECO's databases and sign-off runs. The copy is laid again when the patch or any
# tracked file changes. Its build folder is kept.
ECO_PATCH = eco/resampler.patch
ECO_SRC = build/eco/src
ECO_BUILD = $(ECO_SRC)/build
ECO_STAGE = build/eco/stage
ECO_JOBS ?= 8

.PHONY: eco-src eco-src-lay eco-bench eco-mutants eco-coverage eco-filter eco-unit eco-check-function

# The copy is keyed on the content of every tracked file and the patch, as the flow's stages are.
eco-src:
	@key=$$(git ls-files -z | xargs -0 sha1sum | sha1sum | cut -c1-40); \
	if [ "$$key" = "$$(cat $(ECO_SRC)/.key 2>/dev/null)" ]; then \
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
	rsync -a --delete --exclude /build --exclude /.key $(ECO_STAGE)/ $(ECO_SRC)/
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

.PHONY: eco-start eco-chan eco-exc eco-layout

eco-start: eco-src
	mkdir -p $(ECO_START)
	cp -p $(CHAN_FINAL)/6_final.odb $(ECO_START)/dorado_chan.odb
	cp -p $(EXC_FINAL)/6_final.odb $(ECO_START)/dorado_exc.odb
	cp -p $(EXC_FINAL)/6_final.sdc $(ECO_START)/dorado_exc.sdc
	cp -p $(EXC_ROUTED)/1_2_yosys.v $(ECO_START)/dorado_exc.v

# The partition: the resampler swapped on release 1.1's final database, then its views, one corner a session.
# flow/resampler_eco.mk is read only in the copy, where its final database takes the frozen flow's place.
# Every call of the fragment names release 1.1's partition as the start: in the copy, its own CHAN_FINAL is the
# ECO's result.
ECO_RS_MAKE = $(ECO_MAKE) -f Makefile -f flow/resampler_eco.mk RS_ECO_INPUT=$(CHAN_FINAL) \
  RS_ECO_BASE_SYNTH=$(CHAN_ROUTED)/1_2_yosys.v

eco-chan: eco-start
	$(ECO_RS_MAKE) rs-eco

# The top: release 1.1's final database, repaired against the partition's new views by release 1.1's ECO rounds
# (rs-eco-exc in flow/resampler_eco.mk), and merged again with the partition's new GDS.
eco-exc: eco-chan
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
# make signoff runs this after release 1.1.1's steps, on the same build, and its steps go into the same summary,
# so that the exit status of make signoff covers every level of both. make signoff-eco runs it alone on a build
# that holds release 1.1.1's final databases. The ECO's whole, release and MBIST-window runs go from the copy's
# root into its own build/signoff, under the frozen runs' folder names, so that the frozen targets for the
# gate-level checks, flat timing and the hand-off run in the copy on the ECO's layouts. Its record rows are its
# own, under the ECO's names.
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

.PHONY: gds-check signoff-eco signoff-eco-function signoff-eco-build signoff-eco-runs signoff-eco-chan-windows \
  signoff-eco-exc signoff-eco-gate signoff-eco-alone

# The copy is laid first, alone, since the function checks and the layout both read it. The function checks then
# go beside the layout (eight cores each). Once the layout is built, the gate-level checks (a core each) go beside
# the partition's whole run, and after it the top's runs, flat timing and the hand-off beside the partition's MBIST
# and release runs, as in release 1.1.1's steps. The top's levels check reads the partition's whole run, and its
# MBIST window the partition's MBIST run.
signoff-eco:
	@mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/summary
	$(call signoff_step,release_1_1_gds,,$(MAKE) --no-print-directory gds-check)
	$(call signoff_step,build_eco_src,,$(MAKE) --no-print-directory eco-src)
	@$(MAKE) --no-print-directory signoff-eco-function & function=$$!; \
	$(MAKE) --no-print-directory signoff-eco-build; wait $$function
	@$(MAKE) --no-print-directory signoff-eco-gate & gate=$$!; \
	$(MAKE) --no-print-directory signoff-eco-runs; wait $$gate

signoff-eco-function:
	$(call signoff_step,eco_function,,$(MAKE) --no-print-directory eco-check-function)

signoff-eco-build:
	$(call signoff_step,build_eco,,$(MAKE) --no-print-directory eco-layout)

signoff-eco-runs:
	$(call signoff_step,eco_chan,PASS,$(ECO_CHAN_WHOLE))
	@$(MAKE) --no-print-directory signoff-eco-chan-windows & windows=$$!; \
	$(MAKE) --no-print-directory signoff-eco-exc; wait $$windows

signoff-eco-chan-windows:
	$(call signoff_step,eco_chan_mbist,PASS,$(ECO_CHAN_MBIST))
	$(call signoff_step,eco_exc_mbist,PARTIAL,$(ECO_EXC_MBIST))
	$(call signoff_step,eco_chan_release,PASS,$(ECO_CHAN_RELEASE))

signoff-eco-exc:
	$(call signoff_step,eco_exc,PASS,$(ECO_EXC_WHOLE))
	$(call signoff_step,eco_exc_release,PASS,$(ECO_EXC_RELEASE))
	$(call signoff_step,eco_flat_timing,,$(ECO_MAKE) flat-timing)
	$(call signoff_step,eco_handoff,,$(ECO_MAKE) handoff)

signoff-eco-gate:
	$(call signoff_step,eco_floorplan,,$(ECO_MAKE) floorplan-final)
	$(call signoff_step,eco_scan_shift,,$(ECO_MAKE) scan-shift $(ECO_GATE))
	$(call signoff_step,eco_xprop,,$(ECO_MAKE) xprop $(ECO_GATE))
	$(call signoff_step,eco_mbist_gate,,$(ECO_MAKE) mbist-gate $(ECO_GATE))

# The ECO's steps alone, with a summary of their own and an exit status that covers them.
signoff-eco-alone:
	@[ -z "$$CI" ] || { echo "make signoff-eco-alone takes hours and does not run in CI"; exit 1; }
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); touch $(SIGNOFF_LOGS)/summary
	@git rev-parse HEAD > $(SIGNOFF_LOGS)/commit; git status --porcelain > $(SIGNOFF_LOGS)/changes
	@$(MAKE) --no-print-directory signoff-eco
	@echo; echo "make signoff-eco-alone at $$(cat $(SIGNOFF_LOGS)/commit), logs in $(SIGNOFF_LOGS)"; \
	while read -r step word last; do printf "%-16s %-8s %s\n" "$$step" "$$word" "$$last"; done < $(SIGNOFF_LOGS)/summary; \
	! grep -qvE '^\S+ pass' $(SIGNOFF_LOGS)/summary

# The release run: make signoff with its exit status written into its own log.
release-run:
	@mkdir -p $(SIGNOFF_OUT); status=0; $(MAKE) --no-print-directory signoff || status=$$?; \
	echo "make signoff exit status $$status" | tee $(SIGNOFF_OUT)/make_status; exit $$status
