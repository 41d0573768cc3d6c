# -----------------------------------------------------------------------------
# backend.mk : clock tree, routing, GDS and hand-off views
# -----------------------------------------------------------------------------
# make final LEVEL=swz_part   tree, route, ECO, fill, final views and GDS
# make views LEVEL=swz_part   LEF, Liberty, GDS, netlist, SPEF and SDC per mode
# make final                  every level, each with its views before the
#                             level above reads them
# make clockslew              clock pin slew on every final layout

BACKEND_STAGES := cts route eco window slew patch final views

.PHONY: $(BACKEND_STAGES) clockslew

ifeq ($(LEVEL),)

cts route eco window slew patch clockslew:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory $@ LEVEL=$$level || exit 1; \
	done

final views:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory final LEVEL=$$level && \
	  $(MAKE) --no-print-directory views LEVEL=$$level || exit 1; \
	done

else

BACKEND_TCL := flow/common/settings.tcl flow/common/load.tcl \
  flow/common/checks.tcl flow/common/backend_clock.tcl \
  flow/common/backend_timing.tcl flow/common/backend_checks.tcl
BLOCK_GDS := $(foreach block,$(BLOCKS),build/$(block)/$(block).gds)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
cts: place
	@$(STAGE) cts $(OUT)/7_cts.odb \
	  "flow/common/cts.tcl $(HOOKS)/cts.tcl $(BACKEND_TCL) $(SDC_FILES) \
	   $(OUT)/6_place.odb $(BLOCK_VIEWS)" \
	  $(OPENROAD) flow/common/cts.tcl

# The congestion map needs the GUI's heat map, so it repeats the global
# route in an offscreen GUI session.
route: cts
	@$(STAGE) route $(OUT)/8_route.odb \
	  "flow/common/route.tcl $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   flow/common/backend_route.tcl $(SDC_FILES) $(OUT)/7_cts.odb $(BLOCK_VIEWS)" \
	  $(OPENROAD) flow/common/route.tcl
	@$(STAGE) congestion $(OUT)/congestion_map.txt \
	  "flow/common/backend_congestion.tcl $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   $(SDC_FILES) $(OUT)/7_cts.odb $(BLOCK_VIEWS)" \
	  env QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) \
	    flow/common/backend_congestion.tcl

# Setup and hold repair on the extracted parasitics of the routed nets,
# with the changed nets routed again.
eco: route
	@$(STAGE) eco $(OUT)/8_eco.odb \
	  "$(ECO_SCRIPT) $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   flow/common/backend_route.tcl flow/common/backend_eco.tcl \
	   $(ECO_SOURCES) \
	   $(SDC_FILES) $(OUT)/8_route.odb \
	   $(OUT)/8_route.spef $(BLOCK_VIEWS)" \
	  $(OPENROAD) $(ECO_SCRIPT)

# Macro pins fed from input ports, centred in their setup and hold windows
# (flow/common/window.tcl). The partition's macros are fed from its own
# registers, so only the top runs this stage; at the partition the patch
# stage reads the ECO's database.
WINDOW_lomond_swz := 1

# A second pass reads the first pass's routed and extracted database and
# takes what that route moved.
ifeq ($(WINDOW_$(LEVEL)),1)
PATCH_FROM := 8_slew
PATCH_TO := 8_patch_1
window: eco
	@$(STAGE) window $(OUT)/8_window.odb \
	  "flow/common/window.tcl $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   flow/common/backend_route.tcl flow/common/backend_eco.tcl \
	   $(SDC_FILES) $(OUT)/8_eco.odb $(OUT)/8_eco.spef \
	   $(OUT)/reports/eco_drc.rpt $(BLOCK_VIEWS)" \
	  $(OPENROAD) flow/common/window.tcl
	@$(STAGE) window_2 $(OUT)/8_window_2.odb \
	  "flow/common/window.tcl $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   flow/common/backend_route.tcl flow/common/backend_eco.tcl \
	   $(SDC_FILES) $(OUT)/8_window.odb $(OUT)/8_window.spef \
	   $(OUT)/reports/window_drc.rpt $(BLOCK_VIEWS)" \
	  env WINDOW_FROM=8_window WINDOW_TO=8_window_2 $(OPENROAD) flow/common/window.tcl

# Repeaters on the nets that the window passes leave over the slew limit
# (flow/common/slew.tcl)
slew: window
	@$(STAGE) slew $(OUT)/8_slew.odb \
	  "flow/common/slew.tcl $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   flow/common/backend_route.tcl flow/common/backend_eco.tcl \
	   $(SDC_FILES) $(OUT)/8_window_2.odb $(OUT)/8_window_2.spef \
	   $(OUT)/reports/window_2_drc.rpt $(BLOCK_VIEWS)" \
	  env SLEW_FROM=8_window_2 $(OPENROAD) flow/common/slew.tcl
else
PATCH_FROM := 8_eco
PATCH_TO := 8_patch
window: eco
slew: window
endif

# The nets at the last route's markers are routed again; with none, the
# database passes through. At the top a second pass reads the first one's
# database and takes the markers that it leaves, if any.
patch: slew
	@$(STAGE) patch $(OUT)/$(PATCH_TO).odb \
	  "flow/common/patch.tcl $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   flow/common/backend_route.tcl $(SDC_FILES) $(OUT)/$(PATCH_FROM).odb \
	   $(OUT)/reports/$(patsubst 8_%,%,$(PATCH_FROM))_drc.rpt $(BLOCK_VIEWS)" \
	  env PATCH_FROM=$(PATCH_FROM) PATCH_TO=$(PATCH_TO) $(OPENROAD) flow/common/patch.tcl
ifeq ($(PATCH_TO),8_patch_1)
	@$(STAGE) patch_2 $(OUT)/8_patch.odb \
	  "flow/common/patch.tcl $(HOOKS)/route.tcl $(BACKEND_TCL) \
	   flow/common/backend_route.tcl $(SDC_FILES) $(OUT)/8_patch_1.odb \
	   $(OUT)/reports/patch_1_drc.rpt $(BLOCK_VIEWS)" \
	  env PATCH_FROM=8_patch_1 PATCH_TO=8_patch $(OPENROAD) flow/common/patch.tcl
endif

# The kit's SRAM models have no layout, so their cells stay empty.
final: patch
	@$(STAGE) final $(OUT)/final.odb \
	  "flow/common/finish.tcl $(BACKEND_TCL) $(SDC_FILES) $(OUT)/8_patch.odb \
	   $(BLOCK_VIEWS)" \
	  $(OPENROAD) flow/common/finish.tcl
	@$(STAGE) gds $(OUT)/final.gds \
	  "flow/common/backend_stream.py $(OUT)/final.def $(OUT)/stream.txt $(BLOCK_GDS)" \
	  klayout -zz -r flow/common/backend_stream.py \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(OUT)/final.def -rd list_file=$(OUT)/stream.txt \
	    -rd top=$(LEVEL) -rd 'allow_empty=fake(ram|regfile)_.*' \
	    -rd gds_file=$(OUT)/final.gds
	@$(STAGE) final_picture $(OUT)/$(LEVEL)_final.png \
	  "scripts/layout_png.py $(OUT)/final.def $(OUT)/lefs.txt" \
	  klayout -zz -r scripts/layout_png.py \
	    -rd def_file=$(OUT)/final.def -rd png_file=$(OUT)/$(LEVEL)_final.png \
	    -rd lef_list=$(OUT)/lefs.txt

# Hand-off constraints: one resolved SDC per mode, which refers to no file
# outside the view set.
MODES := func shift

views: final
	@$(STAGE) views $(OUT)/$(LEVEL).lef \
	  "flow/common/views.tcl flow/common/settings.tcl flow/common/load.tcl \
	   flow/common/backend_timing.tcl $(SDC_FILES) $(OUT)/final.odb \
	   $(OUT)/final_ss.spef $(OUT)/final.gds" \
	  sh -c 'for corner in ss ff tt; do \
	    CORNER=$$corner $(OPENROAD) flow/common/views.tcl || exit 1; done'
	@$(STAGE) mode_sdc $(OUT)/$(LEVEL)_$(lastword $(MODES)).sdc \
	  "flow/common/mode_sdc.tcl flow/common/settings.tcl flow/common/load.tcl \
	   $(SDC_FILES) $(OUT)/final.odb" \
	  sh -c 'for mode in $(MODES); do \
	    MODE=$$mode SDC=flow/sdc/$(LEVEL)_$$mode.sdc \
	      $(OPENROAD) flow/common/mode_sdc.tcl || exit 1; \
	    MODE=$$mode SDC=$(OUT)/$(LEVEL)_$$mode.sdc CHECK=1 \
	      $(OPENROAD) flow/common/mode_sdc.tcl || exit 1; done'

# -----------------------------------------------------------------------------
# Clock pin slew
# -----------------------------------------------------------------------------
# Each corner and mode in a session of its own, as sign-off reads them.
CLOCK_SLEW_MODES := $(wildcard flow/sdc/$(LEVEL)_*.sdc)

clockslew:
	@status=0; \
	for sdc in $(CLOCK_SLEW_MODES); do \
	  for corner in ss tt ff; do \
	    CORNER=$$corner MODE_SDC=$$sdc $(OPENROAD) scripts/clock_slew.tcl || status=1; \
	  done; \
	done; \
	exit $$status

endif
