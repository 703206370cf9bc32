# ECO sources

# The released rtl/ and tb/ stay as the layout was built from them. A
# functional change comes as patches in eco/, applied to a copy of the
# sources in build/eco/src, whose design.json points at the copy. Give
# ECO_PATCHES to apply only some of them.
ECO_SRC = build/eco/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES = $(sort $(shell find rtl tb sim -type f)) design.json

# Checksums of the base sources that the patches apply to. A change of rtl/
# would give another base layout under the same patch, so the copy is made
# only from these sources; make eco-base writes the file for a new base.
ECO_BASE = eco/base.sha256

.PHONY: eco-sources eco-base

eco-sources: $(ECO_SRC)/design.json

eco-base:
	{ echo "# Base sources of the patches in eco/, written by make eco-base"; sha256sum $(ECO_BASE_FILES); } > $(ECO_BASE)

# Paths in design.json count from the project's root
ECO_RELOCATE = import json, sys; \
  source = sys.argv[1]; path = source + "/design.json"; design = json.load(open(path)); \
  move = lambda files: [source + "/" + name for name in files]; \
  design.update(files=move(design["files"]), inc=move(design["inc"])); \
  design["bench"].update({key: move(design["bench"][key]) for key in ("files", "inc", "data")}); \
  [macro.update(model=source + "/" + macro["model"]) for macro in design["macros"] if macro.get("model")]; \
  open(path, "w").write(json.dumps(design, indent=2) + "\n")

# Copy the sources again when the content of a source, a patch or the base
# checksums changes, or the list of patches does. A patch must apply with no
# fuzz, and a copy whose base or patch fails is removed, so that no later
# make takes it as built.
ECO_STAMP := $(call content_stamp,build/eco/stamps/sources,$(ECO_BASE_FILES) $(ECO_BASE) $(ECO_PATCHES))

$(ECO_SRC)/design.json: $(ECO_STAMP)
	sha256sum $(ECO_BASE_FILES) | diff - <(grep -v '^#' $(ECO_BASE)) \
	  || { echo "eco: the sources are not the base in $(ECO_BASE)"; rm -rf $(ECO_SRC); exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim design.json $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch_file"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "eco: $$patch_file does not apply to the base sources"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 -c '$(ECO_RELOCATE)' $(ECO_SRC)
	@echo "eco: $(ECO_SRC) holds the sources with $(words $(ECO_PATCHES)) patches"

# ERRORS[4] on the base's final top
# The patched RTL is synthesized by the top's own flow as the errors4
# variant, for sign-off's equivalence check, and the change is then made on
# spare cells of the base's final database (packer_eco_errors4.tcl), routed
# incrementally with the timing ECO's routing step and finished as that
# variant. The route gives back their saved wires to the kept nets that the
# router took up away from the change (packer_eco_keep.tcl).
ERRORS4_RESULTS = $(PACKER_WORK)/results/asap7/packer/errors4
ERRORS4_RTL = $(addprefix $(CURDIR)/$(ECO_SRC)/,rtl/packer_pkg.sv \
  $(filter-out rtl/packer_pkg.sv,$(sort $(wildcard rtl/lib/*.sv rtl/*.sv))) sim/fakeregfile_128x64.sv)
ERRORS4_SYNTH_STAMP := $(call content_stamp,$(PACKER_STAMPS)/errors4_synth,$(ECO_PATCHES) $(ECO_BASE) \
  flow/constraints/packer.sdc flow/packer/config.mk flow/scripts/packer_synth_canonicalize.tcl)
ERRORS4_STAMP := $(call content_stamp,$(PACKER_STAMPS)/errors4,$(addprefix flow/scripts/,packer_eco_errors4.tcl \
  packer_eco_errors4_run.tcl packer_eco_route.tcl packer_eco_keep.tcl packer_final_rc.tcl))

.PHONY: packer-errors4-synth packer-errors4 signoff-packer-errors4

packer-errors4-synth: $(ERRORS4_RESULTS)/1_2_yosys.v
packer-errors4: $(ERRORS4_RESULTS)/6_final.gds

$(ERRORS4_RESULTS)/1_2_yosys.v: $(ECO_SRC)/design.json $(ERRORS4_SYNTH_STAMP)
	$(PACKER_MAKE) FLOW_VARIANT=errors4 VERILOG_FILES="$(ERRORS4_RTL)" $(ERRORS4_RESULTS)/1_2_yosys.v

$(ERRORS4_RESULTS)/6_final.gds: $(PACKER_ECO_RESULTS)/6_final.gds $(ERRORS4_RESULTS)/1_2_yosys.v $(ERRORS4_STAMP)
	$(PACKER_MAKE) FLOW_VARIANT=errors4 PACKER_ERRORS4_SOURCE=$(PACKER_ECO_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/packer_eco_errors4_run.tcl RUN_LOG_NAME_STEM=5_4_errors4 run
	$(PACKER_MAKE) FLOW_VARIANT=errors4 PACKER_ECO_KEEP_WIRES=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/packer_eco_route.tcl RUN_LOG_NAME_STEM=5_4_errors4_route run
	cp $(ERRORS4_RESULTS)/5_4_eco.odb $(ERRORS4_RESULTS)/5_route.odb
	cp $(ERRORS4_RESULTS)/5_4_eco.sdc $(ERRORS4_RESULTS)/5_route.sdc
	$(PACKER_MAKE) FLOW_VARIANT=errors4 do-finish
	$(PACKER_MAKE) FLOW_VARIANT=errors4 do-gds

# Sign-off of the top with the change. Its levels check reads the bank's
# sign-off run, so make signoff-bank comes first (make signoff runs it with
# the base top's). The run's folder is named like the base top's, so that
# the views of the changed top come from it by the same rules.
ERRORS4_SIGNOFF = build/signoff-errors4

signoff-packer-errors4: packer-errors4
	signoff run signoff/packer_eco.toml -j $(SIGNOFF_CORES) --record --out $(ERRORS4_SIGNOFF)/packer

# Hand-off views of the changed top, beside the base's
.PHONY: views-errors4
views-errors4:
	$(MAKE) views-packer VIEWS_DIR=build/views/errors4 VIEWS_PACKER_FINAL=$(ERRORS4_RESULTS) \
	  VIEWS_SIGNOFF=$(ERRORS4_SIGNOFF)

# Every project check of the final layout or RTL, on the changed top beside
# the base top's in make checks, since the changed top is the one handed
# over: the clock network slew, both halves of the bank budgets, flat timing,
# clock insertion and skew and the views against flat timing on its own
# sign-off netlist and parasitics; the scan shift through every chain of its
# final layout; the four-state reset simulation of release 1.2's RTL (the
# sources of make eco-sources) and of the bank's netlist; the SLVT share and
# the spare report of its final layout. ERRORS4_CLOCK_SLEW_LIMIT and
# ERRORS4_CLOCK_INSERTION_LIMIT give this run alone another clock path slew
# limit than the top's constraints and another insertion limit than the
# requirements'.
ERRORS4_CLOCK_SLEW_LIMIT ?=
ERRORS4_CLOCK_INSERTION_LIMIT ?=
.PHONY: checks-errors4
checks-errors4: $(ECO_SRC)/design.json
	$(MAKE) -k clock-slew budget-check flat-timing clock-insertion view-flat scan-shift-packer four-state \
	  slvt-share spare-report FLAT_PACKER=$(ERRORS4_SIGNOFF)/packer FLAT_LOGS=build/flat/errors4 \
	  SCAN_PACKER_DB=$(ERRORS4_RESULTS)/6_final.odb SLVT_DATABASES=$(ERRORS4_RESULTS)/6_final.odb \
	  CHECK_SCRATCH=build/scratch/checks/errors4 FOUR_STATE_SOURCES=$(ECO_SRC) \
	  CLOCK_SLEW_LIMIT=$(ERRORS4_CLOCK_SLEW_LIMIT) CLOCK_INSERTION_LIMIT=$(ERRORS4_CLOCK_INSERTION_LIMIT)
