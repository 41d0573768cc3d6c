# -----------------------------------------------------------------------------
# Makefile : lomond-swz implementation flow
# -----------------------------------------------------------------------------
# make STAGE LEVEL=swz_part   one level, up to STAGE
# make STAGE                  every level in order, partitions first

LEVELS  := swz_part lomond_swz
LEVEL   ?=
THREADS ?= 8

export FLOW_HOME  ?= /opt/orfs/flow
export FLOW_DIR   := flow
export BUILD_ROOT := build
export THREADS

# Both are set because Yosys's ABC hangs with a long TMPDIR or a dumb
# terminal.
export TMPDIR := /tmp
export TERM   := xterm

STAGES := synth floorplan macros pins pdn place abstract

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# A level provides these variables and, in flow/LEVEL/, the hooks that the
# common stage scripts source:
#   RTL_<level>     RTL files, package first
#   MACROS_<level>  kit macros, as LEF and Liberty names
#   BLOCKS_<level>  hardened partitions, black boxes in synthesis and
#                   abstracts from build/BLOCK/ from the floorplan on
#   PERIOD_<level>  clock period in ps for synthesis
#   floorplan.tcl   sets die_area, core_area in um and top_signal_layer
#   macros.tcl      places and fixes every macro, sets macro_halo {x y}
#   pins.tcl        places every port
#   pdn.tcl         defines the power grid for pdngen
#   place.tcl       sets place_density, scan_groups and scan_not_last

RTL_swz_part      := rtl/swz_pkg.sv rtl/swz_part.sv rtl/swz_desc_queue.sv \
                     rtl/swz_issue.sv rtl/swz_bank.sv rtl/swz_staging.sv \
                     $(sort $(wildcard rtl/swz_benes*.sv))
MACROS_swz_part   := fakeregfile_128x64
BLOCKS_swz_part   :=
PERIOD_swz_part   := 1000

RTL_lomond_swz    := rtl/swz_pkg.sv \
                     $(filter-out $(RTL_swz_part),$(sort $(wildcard rtl/*.sv)))
MACROS_lomond_swz := fakeregfile_64x64 fakeram_256x64
BLOCKS_lomond_swz := swz_part
PERIOD_lomond_swz := 1000

# The ECO stage's script at each level: eco repairs slew, setup and hold on
# the routed database with global-route estimates for changed nets. At the
# top that repair stopped in the global router (runs/top_backend.rst), so
# eco_incremental estimates changed nets from placement, opens the
# incremental global route first and legalizes only the cells it changed.
# eco_none takes the routed database on unrepaired.
ECO_swz_part      := eco
ECO_lomond_swz    := eco_incremental

# Files that an ECO script sources beyond the stages' shared ones, inputs of
# its stage
ECO_SOURCES_eco_incremental := flow/common/clock_balance.tcl

# Each level's flow runs at a pinned thread count, whatever THREADS the
# caller gives, since the results depend on it: at 8 threads the
# partition's detailed placement mirrored one cell more than at 7, and
# every later stage came out different. The counts are those of the
# signed-off runs, route-part-10 (7) and the top's runs (8).
FLOW_THREADS_swz_part   := 7
FLOW_THREADS_lomond_swz := 8

.PHONY: $(STAGES) clean

ifeq ($(LEVEL),)

$(STAGES):
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory $@ LEVEL=$$level || exit 1; \
	done

clean:
	rm -rf $(addprefix build/,$(LEVELS))

else

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

export LEVEL
override THREADS    := $(FLOW_THREADS_$(LEVEL))
export LEVEL_DIR    := build/$(LEVEL)
export RTL          := $(RTL_$(LEVEL))
export MACROS       := $(MACROS_$(LEVEL))
export BLOCKS       := $(BLOCKS_$(LEVEL))
export BLOCK_MACROS := $(foreach block,$(BLOCKS),$(MACROS_$(block)))
export CLOCK_PERIOD := $(PERIOD_$(LEVEL))
ECO_SCRIPT          := flow/common/$(ECO_$(LEVEL)).tcl
ECO_SOURCES         := $(ECO_SOURCES_$(ECO_$(LEVEL)))
export SDC          ?= flow/sdc/$(LEVEL)_func.sdc

# The mode's SDC and the files it sources
SDC_FILES := $(sort $(SDC) $(wildcard flow/sdc/$(LEVEL)*.sdc))

STAGE    := scripts/stage.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
HOOKS    := flow/$(LEVEL)
OUT      := build/$(LEVEL)

# Partitions' abstracts, read by the level that holds them
BLOCK_VIEWS := $(foreach block,$(BLOCKS),build/$(block)/$(block).lef \
  $(foreach corner,ss ff tt,build/$(block)/$(block)_$(corner).lib))

# An OpenROAD stage: name, checkpoint written, further inputs. Its common
# script, its hook, the settings and the constraints are inputs of every one.
define openroad_stage
@$(STAGE) $(1) $(OUT)/$(2) \
  "flow/common/$(1).tcl $(HOOKS)/$(1).tcl $(wildcard $(HOOKS)/plan.tcl) \
   flow/common/settings.tcl \
   flow/common/load.tcl $(SDC_FILES) $(3)" \
  $(OPENROAD) flow/common/$(1).tcl
endef

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
synth: $(BLOCKS:%=block-%)
	@$(STAGE) synth $(OUT)/synth.v \
	  "flow/yosys/synth.tcl flow/common/settings.tcl $(RTL) \
	   $(foreach block,$(BLOCKS),build/$(block)/$(block)_tt.lib)" \
	  yosys -c flow/yosys/synth.tcl

floorplan: synth
	$(call openroad_stage,floorplan,2_floorplan.odb,$(OUT)/synth.v $(BLOCK_VIEWS))

macros: floorplan
	$(call openroad_stage,macros,3_macros.odb,$(OUT)/2_floorplan.odb)

pins: macros
	$(call openroad_stage,pins,4_pins.odb,$(OUT)/3_macros.odb)

pdn: pins
	$(call openroad_stage,pdn,5_pdn.odb,$(OUT)/4_pins.odb)

place: pdn
	$(call openroad_stage,place,6_place.odb,$(OUT)/5_pdn.odb \
	  flow/common/checks.tcl flow/common/scan.tcl)
	@$(STAGE) picture $(OUT)/$(LEVEL).png \
	  "scripts/layout_png.py $(OUT)/6_place.def $(OUT)/lefs.txt" \
	  klayout -zz -r scripts/layout_png.py \
	    -rd def_file=$(OUT)/6_place.def -rd png_file=$(OUT)/$(LEVEL).png \
	    -rd lef_list=$(OUT)/lefs.txt

# Views for the level above: LEF, and Liberty at each corner in a session of
# its own, since a session with several corners gives every view the slow
# clock-to-output.
abstract: place
	@$(STAGE) abstract $(OUT)/$(LEVEL).lef \
	  "flow/common/abstract.tcl flow/common/settings.tcl flow/common/load.tcl \
	   $(SDC_FILES) $(OUT)/6_place.odb" \
	  sh -c 'for corner in ss ff tt; do \
	    CORNER=$$corner $(OPENROAD) flow/common/abstract.tcl || exit 1; done'

# The block's own constraints, not the level's that asks for it. The top
# reads the routed partition's views. CI stops the partition at placement and
# sets BLOCK_STAGE=abstract, so its top synthesis reads placed views.
BLOCK_STAGE ?= views

block-%:
	@$(MAKE) --no-print-directory $(BLOCK_STAGE) LEVEL=$* SDC=flow/sdc/$*_func.sdc

endif

# -----------------------------------------------------------------------------
# Verification and sign-off
# -----------------------------------------------------------------------------
include mk/signoff.mk
include mk/verify.mk
include mk/backend.mk
