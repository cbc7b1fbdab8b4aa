# ============================================================================
# eco.mk : patched copy, tests and sign-off of release 1.2.1
# ============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_STAGE    := $(ECO_DIR)/stage
ECO_PATCHES  := eco/saturation/rtl.patch eco/saturation/verification.patch
ECO_CONFIG   := signoff/stayla_dsl_eco.toml
ECO_JOBS     ?= 4
ECO_THREADS  ?= 8
ECO_MAKE      = $(MAKE) --no-print-directory -C $(ECO_SRC)
ECO_RECORD   := eco/saturation/signoff.csv

# Revision byte that the change sets in metal
ECO_REVISION := 0x02

# Steps that CI and make signoff add for the change
ECO_CI      = eco-test eco-function eco-layout eco-equiv
ECO_SIGNOFF = eco-signoff

.PHONY: eco-src eco-test eco-function eco-synth eco-signoff eco-picture

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Every tracked file of the work tree is staged afresh and patched there, and
# the copy takes only the files whose content differs, so its make sees new
# dates only where the content changed. The copy's build folder is left as
# it is. The patches are applied with the search for a repository stopped at
# the stage, because in a clean checkout the stage lies inside the work tree.
eco-src:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_SRC)/build
	git ls-files -z | rsync -a --from0 --files-from=- --ignore-missing-args ./ $(ECO_STAGE)/
	cd $(ECO_STAGE) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --verbose $(abspath $(ECO_PATCHES)) \
	  > ../apply.log 2>&1 || { cat ../apply.log; echo "eco-src: a patch does not apply"; exit 1; }
	if test -f $(ECO_RECORD); then cp $(ECO_RECORD) $(ECO_STAGE)/runs/signoff.csv; fi
	rsync -rlpc --delete --exclude=/build/ --exclude=__pycache__/ $(ECO_STAGE)/ $(ECO_SRC)/
	rm -rf $(ECO_STAGE)
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# ----------------------------------------------------------------------------
# Model, cases and unit tests
# ----------------------------------------------------------------------------

# Only the unit benches of the patched RTL and testbench files are rerun
eco-test: eco-src
	$(ECO_MAKE) test-model cases-check
	cd $(ECO_SRC) && bash tests/unit/back/run.sh
	cd $(ECO_SRC) && sh tests/unit/regport/run.sh 1 10

# ----------------------------------------------------------------------------
# Function sign-off
# ----------------------------------------------------------------------------

# The bench reads its cases and design.json its files from the working
# folder, so the groups run in the copy. The copy has no locked files beside
# it, so the lock is judged from this tree by the base's function target.
eco-function: eco-src
	cd $(ECO_SRC) && signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(ECO_JOBS) \
	  --out $(abspath $(ECO_DIR))/function

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

eco-synth: eco-src
	$(ECO_MAKE) synth synth-cells SYNTH_THREADS=$(ECO_THREADS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The change's figures are recorded in eco/, which eco-src puts in place of
# the copy's run table, and a run with --record brings them back.
# The lock is judged from this tree together with the base's rebuilt views,
# because a run of the lock alone judges nothing where no lock lies beside
# the tree, and fails.
eco-signoff: eco-synth eco-layout eco-equiv eco-scripts eco-handoff handoff
	signoff run $(CONFIG) --only lock,rebuilt --out $(ECO_DIR)/lock
	cd $(ECO_SRC) && signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(abspath $(ECO_DIR))/signoff
	$(if $(findstring --record,$(SIGNOFF_ARGS)),cp $(ECO_SRC)/runs/signoff.csv $(ECO_RECORD))

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

ECO_PICTURE       := eco/saturation/layout_change.png
ECO_PICTURE_TITLE ?= Release 1.2.1: spares used by the metal change

eco-picture:
	python3 eco/saturation/picture.py --def $(ECO_LAYOUT_RESULTS)/6_final.def \
	  --report $(ECO_LAYOUT_RESULTS)/eco_report.txt $(addprefix --lef ,$(HANDOFF_SCAN_LEFS)) \
	  --title "$(ECO_PICTURE_TITLE)" $(ECO_PICTURE)
