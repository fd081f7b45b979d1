ODB ?= build/flow/final.odb
SPEF ?= build/flow/final.spef
LAYOUT_BUILD ?= build/checks_layout
LAYOUT_CPU ?= 13
LAYOUT_OPENROAD = taskset -c $(LAYOUT_CPU) openroad -threads 1 -no_init -exit
LAYOUT_MODES = func shift
LAYOUT_CORNERS = SS TT FF

# targets of the specification
LAYOUT_UTILIZATION_PCT ?= 54
LAYOUT_UTILIZATION_TOLERANCE ?= 1
LAYOUT_ASPECT ?= 1.5
LAYOUT_INSERTION_PS ?= 350
LAYOUT_CLOCK_SLEW_PS ?= 60
LAYOUT_SLVT_PCT ?= 28
LAYOUT_STAGE_BAND_PCT ?= 20
LAYOUT_SINK_LIMIT ?= 24

# port edges, as in the floorplan document
LAYOUT_WEST_PORTS ?= cap_valid cap_ready cap_last cap_port cap_data clk rst_n tap_valid tap_ready tap_last tap_port tap_data
LAYOUT_NORTH_PORTS ?= mgmt_clk mgmt_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_irq test_mode scan_en scan_in scan_out
LAYOUT_LANE_PATTERNS ?= $(shell sed -n 's/^export LANE_ARRAY_PATTERNS = //p' flow/settings.mk)

layout_environment = ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  LAYOUT_ODB=$(ODB) LAYOUT_SPEF=$(SPEF) LAYOUT_OUT=$(1) \
  LAYOUT_UTILIZATION_PCT=$(LAYOUT_UTILIZATION_PCT) LAYOUT_UTILIZATION_TOLERANCE=$(LAYOUT_UTILIZATION_TOLERANCE) \
  LAYOUT_ASPECT=$(LAYOUT_ASPECT) LAYOUT_INSERTION_PS=$(LAYOUT_INSERTION_PS) LAYOUT_CLOCK_SLEW_PS=$(LAYOUT_CLOCK_SLEW_PS) \
  LAYOUT_SLVT_PCT=$(LAYOUT_SLVT_PCT) LAYOUT_STAGE_BAND_PCT=$(LAYOUT_STAGE_BAND_PCT) LAYOUT_SINK_LIMIT=$(LAYOUT_SINK_LIMIT) \
  LAYOUT_WEST_PORTS="$(LAYOUT_WEST_PORTS)" LAYOUT_NORTH_PORTS="$(LAYOUT_NORTH_PORTS)" \
  LAYOUT_LANE_PATTERNS="$(LAYOUT_LANE_PATTERNS)"

# one session, its verdicts shown as it ends; a session that stops without a
# verdict fails too
layout_session = $(call layout_environment,$(1)) $(2) $(LAYOUT_OPENROAD) checks/$(3).tcl > $(1)/logs/$(4).log 2>&1; \
  code=$$?; \
  grep -E "^(PASS|FAIL|NOTE) " $(1)/logs/$(4).log; \
  if [ $$code -ne 0 ] && ! grep -q "^FAIL " $(1)/logs/$(4).log; then \
    echo "FAIL $(4) stopped with status $$code, see $(1)/logs/$(4).log"; fi; \
  [ $$code -eq 0 ] || status=1

.PHONY: layout-checks layout-checks-fails

# every session runs, so that one failure does not hide the other figures
layout-checks:
	@mkdir -p $(LAYOUT_BUILD)/logs
	@status=0; \
	$(call layout_session,$(LAYOUT_BUILD),,layout_geometry,geometry); \
	for mode in $(LAYOUT_MODES); do \
	  for corner in $(LAYOUT_CORNERS); do \
	    $(call layout_session,$(LAYOUT_BUILD),LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner,layout_timing,timing_$${mode}_$$corner); \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "layout checks: failed, reports in $(LAYOUT_BUILD)"; exit 1; fi; \
	echo "layout checks: pass, reports in $(LAYOUT_BUILD)"

# each check must fail once: the same sessions with the port edges swapped, a 1.4
# aspect, and every limit tightened, the clock slew to 5 ps
LAYOUT_FAILS = $(LAYOUT_BUILD)/fails
layout_tightened = LAYOUT_UTILIZATION_TOLERANCE=0 LAYOUT_ASPECT=1.4 LAYOUT_SLVT_PCT=0 LAYOUT_SINK_LIMIT=1 \
  LAYOUT_WEST_PORTS="$(LAYOUT_NORTH_PORTS)" LAYOUT_NORTH_PORTS="$(LAYOUT_WEST_PORTS)" \
  LAYOUT_INSERTION_PS=1 LAYOUT_CLOCK_SLEW_PS=5 LAYOUT_STAGE_BAND_PCT=0

layout-checks-fails:
	@mkdir -p $(LAYOUT_FAILS)/logs
	@status=0; \
	$(call layout_session,$(LAYOUT_FAILS),$(layout_tightened),layout_geometry,geometry); \
	$(call layout_session,$(LAYOUT_FAILS),$(layout_tightened) LAYOUT_MODE=func LAYOUT_CORNER=SS,layout_timing,timing_func_SS); \
	$(call layout_session,$(LAYOUT_FAILS),$(layout_tightened) LAYOUT_MODE=func LAYOUT_CORNER=TT,layout_timing,timing_func_TT); \
	passed=""; \
	for check in utilization die pins slvt sinks insertion clock_slew stages; do \
	  grep -q "^FAIL $$check " $(LAYOUT_FAILS)/logs/*.log || passed="$$passed $$check"; \
	done; \
	if [ $$status -eq 0 ] || [ -n "$$passed" ]; then echo "layout checks passed a bad input:$$passed"; exit 1; fi; \
	echo "layout checks: every check failed on its bad input, as it should"
