# PORT REPORT
# Slacks by port group, setup at slow and hold at fast, in one session for each mode and corner. Each session's
# report goes to $(REPORTS)/port_report_<mode>_<corner>.txt, and port_report.txt puts the four side by side, with
# the offset of the port registers' clock arrivals from their clock's mean, followed by every session's SLACK and
# ARRIVAL lines.
PORT_REPORT_RUNS := func_slow func_fast shift_slow shift_fast
PORT_REPORT_OUT := $(SCRIPTS_OUT)/port_report_bad
SCRIPT_FAILURES += port_report_bad

.PHONY: port_report port_report_bad

# Puts the SLACK lines' slacks in a table of group by mode and check, the ARRIVAL lines' offsets in one of clock by
# mode and corner, and every line after them.
define port_summary
$$1 == "SLACK" {
  column = $$2 " " $$4
  if (!(column in slack_columns)) { slack_columns[column]; slack_order[++slack_count] = column }
  if (!($$5 in groups)) { groups[$$5]; group_order[++group_count] = $$5 }
  slack[$$5, column] = sprintf("%.3f", $$6)
}
$$1 == "ARRIVAL" {
  column = $$2 " " $$3
  if (!(column in arrival_columns)) { arrival_columns[column]; arrival_order[++arrival_count] = column }
  if (!($$4 in clocks)) { clocks[$$4]; clock_order[++clock_count] = $$4 }
  offset[$$4, column] = sprintf("%.3f", $$6)
}
{ lines[++line_count] = $$0 }
END {
  printf "%-12s", "slack ns"
  for (i = 1; i <= slack_count; i++) printf " %12s", slack_order[i]
  print ""
  for (g = 1; g <= group_count; g++) {
    printf "%-12s", group_order[g]
    for (i = 1; i <= slack_count; i++) printf " %12s", ((group_order[g], slack_order[i]) in slack) ? slack[group_order[g], slack_order[i]] : "-"
    print ""
  }
  print ""
  printf "%-12s", "offset ns"
  for (i = 1; i <= arrival_count; i++) printf " %12s", arrival_order[i]
  print ""
  for (c = 1; c <= clock_count; c++) {
    printf "%-12s", clock_order[c]
    for (i = 1; i <= arrival_count; i++) printf " %12s", ((clock_order[c], arrival_order[i]) in offset) ? offset[clock_order[c], arrival_order[i]] : "-"
    print ""
  }
  print ""
  for (n = 1; n <= line_count; n++) print lines[n]
}
endef
export port_summary

port_report: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; for run in $(PORT_REPORT_RUNS); do \
	  PORT_REPORT_DB=$< PORT_REPORT_MODE=$${run%_*} PORT_REPORT_CORNER=$${run#*_} $(OPENROAD) scripts/port_report.tcl \
	    > $(LOGS)/port_report_$$run.log 2>&1; result=$$?; \
	  grep -v "^\[INFO\|^\[WARNING STA-1212\|^\[WARNING STA-1010\|^OpenROAD\|^Features\|license" \
	    $(LOGS)/port_report_$$run.log > $(REPORTS)/port_report_$$run.txt; \
	  if [ $$result -ne 0 ]; then tail -n 20 $(REPORTS)/port_report_$$run.txt; status=1; fi; \
	done; \
	grep -h "^SLACK\|^ARRIVAL" $(foreach run,$(PORT_REPORT_RUNS),$(REPORTS)/port_report_$(run).txt) \
	  | awk "$$port_summary" > $(REPORTS)/port_report.txt; \
	sed -n '/^SLACK/q;p' $(REPORTS)/port_report.txt; \
	echo "port report: $(REPORTS)/port_report.txt"; \
	exit $$status

# A database path that does not exist, the routed database without its parasitics beside it, and the functional
# SDC without the scan ports' delays, so that group scan_in has no timed path.
port_report_bad: $(BUILD)/6_final.odb
	@mkdir -p $(PORT_REPORT_OUT)
	$(call expect_failure,port_report_bad_db,env PORT_REPORT_DB=$(PORT_REPORT_OUT)/missing.odb \
	  $(OPENROAD) scripts/port_report.tcl,^FAIL port report: no file .*/missing.odb$$)
	@ln -sf $(abspath $<) $(PORT_REPORT_OUT)/6_final.odb
	$(call expect_failure,port_report_bad_spef,env PORT_REPORT_DB=$(PORT_REPORT_OUT)/6_final.odb PORT_REPORT_CORNER=fast \
	  $(OPENROAD) scripts/port_report.tcl,^FAIL port report: no file .*/6_final_fast.spef$$)
	@grep -v "scan_in\|scan_out\|core_chains" constraints/$(DESIGN)_func.sdc > $(PORT_REPORT_OUT)/untimed_scan.sdc
	$(call expect_failure,port_report_bad_sdc,env PORT_REPORT_DB=$< PORT_REPORT_SDC=$(PORT_REPORT_OUT)/untimed_scan.sdc \
	  $(OPENROAD) scripts/port_report.tcl,^FAIL port report: group scan_in .* has no timed setup path)

# CLOCK COST
# Clock-network cells by clock and kind, with their area and power in mode func at slow, on the parasitics and the
# workload activity of the last sign-off run, whose power check they add up to.
SCRIPT_FAILURES += clock_cost_bad
CLOCK_COST_OUT := $(SCRIPTS_OUT)/clock_cost_bad

.PHONY: clock_cost clock_cost_bad

clock_cost: $(BUILD)/6_final.odb
	@mkdir -p $(SCRIPTS_OUT)
	@CLOCK_COST_DB=$< CLOCK_COST_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_COST_ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl $(OPENROAD) scripts/clock_cost.tcl \
	  > $(SCRIPTS_OUT)/clock_cost.log 2>&1; status=$$?; \
	grep -v "^\[INFO\|^\[WARNING STA-1212\|^OpenROAD\|^Features\|license" $(SCRIPTS_OUT)/clock_cost.log; \
	exit $$status

# An activity file that does not exist, and an SDC on which core_clk is a virtual clock, so that no cell of the
# network carries it.
clock_cost_bad: $(BUILD)/6_final.odb
	@mkdir -p $(CLOCK_COST_OUT)
	$(call expect_failure,clock_cost_bad_activity,env CLOCK_COST_DB=$< \
	  CLOCK_COST_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_COST_ACTIVITY=$(CLOCK_COST_OUT)/missing_activity.tcl \
	  $(OPENROAD) scripts/clock_cost.tcl,^FAIL clock cost: no file .*/missing_activity.tcl$$)
	@printf '%s\n' 'create_clock -name core_clk -period 7.2727' 'create_clock -name axil_clk -period 14.5454 [get_ports axil_clk]' \
	  'create_clock -name pkt_clk -period 8.0 [get_ports pkt_clk]' > $(CLOCK_COST_OUT)/virtual_core_clk.sdc
	$(call expect_failure,clock_cost_bad_clock,env CLOCK_COST_DB=$< \
	  CLOCK_COST_SPEF=$(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_COST_ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl CLOCK_COST_SDC=$(CLOCK_COST_OUT)/virtual_core_clk.sdc \
	  $(OPENROAD) scripts/clock_cost.tcl,^FAIL clock cost: no clock-network cell carries core_clk)
