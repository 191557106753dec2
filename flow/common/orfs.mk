FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Six threads for every OpenROAD step, so that a rerun gives the same result.
NUM_CORES ?= 6

# TOOLS
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# A stage is named by the hash of its inputs' content and names, of the settings below and of the tool versions,
# so that it reruns when one of them changes and never because of a file date alone.
content_hash = $(firstword $(shell { sha1sum $(sort $(1)) 2>/dev/null; echo '$(NUM_CORES) $(TOOL_VERSIONS) $(2)'; } | sha1sum))

# orfs_make WORK CONFIG TARGETS: one ORFS make run from the project root, with its products under WORK.
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(2) WORK_HOME=$(1) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) $(3)
