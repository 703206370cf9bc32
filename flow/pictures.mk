# Marked layout pictures

# Each picture marks the spare cells in yellow and the worst setup path at
# the slow corner in red. Nets named in the file PICTURE_NETS, one a line,
# such as those that an ECO changed, are marked in cyan.
PICTURE_NETS ?=
PICTURE_CORES ?= 2
PICTURE_SCRIPT = $(CURDIR)/flow/scripts/layout_marked.tcl
picture_inputs = QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(abspath $(1))/6_final.odb \
  IMAGE_SDC=$(abspath $(1))/6_final.sdc IMAGE_SPEF=$(abspath $(1))/6_final.spef \
  IMAGE_PNG=$(abspath $(2)) IMAGE_NETS=$(if $(PICTURE_NETS),$(abspath $(PICTURE_NETS)))

.PHONY: packer-picture bank-picture errors4-picture

# Draw the top's final ECO database
packer-picture:
	$(call picture_inputs,$(PACKER_ECO_RESULTS),$(PACKER_WORK)/marked.png) \
	  $(PACKER_MAKE) NUM_CORES=$(PICTURE_CORES) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(PICTURE_SCRIPT) RUN_LOG_NAME_STEM=6_marked run

# Draw the bank's final ECO database
bank-picture:
	$(call picture_inputs,$(BANK_ECO_RESULTS),$(BANK_WORK)/marked.png) \
	  $(BANK_FLOW) NUM_CORES=$(PICTURE_CORES) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(PICTURE_SCRIPT) RUN_LOG_NAME_STEM=6_marked run

# Draw the top with ERRORS[4], its changed nets marked
errors4-picture: PICTURE_NETS := $(or $(PICTURE_NETS),$(ERRORS4_RESULTS)/errors4_nets.txt)
errors4-picture:
	$(call picture_inputs,$(ERRORS4_RESULTS),$(PACKER_WORK)/errors4_marked.png) \
	  $(PACKER_MAKE) NUM_CORES=$(PICTURE_CORES) FLOW_VARIANT=errors4 \
	  RUN_SCRIPT=$(PICTURE_SCRIPT) RUN_LOG_NAME_STEM=6_marked run
