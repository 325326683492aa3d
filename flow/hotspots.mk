# hot spots of the static drop of one sign-off run, on the layout that the run itself solved
# (make hotspots IR_RUN=build/signoff/chp-eco1 HOTSPOTS=build/hotspots-eco1.txt)
HOTSPOTS ?= build/hotspots-$(notdir $(IR_RUN)).txt
HOTSPOTS_BIN_UM := 5
HOTSPOTS_FRACTION := 0.8
hotspots_table = $(basename $(HOTSPOTS)).$(1)

.PHONY: hotspots

# The run's tables are not prerequisites, because views.mk has a rule that would make them anew with a drop run
# of its own. The run is read as it stands, and the script stops on a missing or unreadable table.
# Both releases' configurations give the memories the same specified power, so either serves.
hotspots:
	@test "$(suffix $(HOTSPOTS))" = .txt || { echo "hotspots: HOTSPOTS must end in .txt, the tables go beside it"; exit 1; }
	@mkdir -p $(dir $(HOTSPOTS))
	rm -f $(HOTSPOTS) $(call hotspots_table,csv) $(call hotspots_table,rst)
	python3 scripts/ir_hotspots.py --supply $(IR_SUPPLY) --bin-um $(HOTSPOTS_BIN_UM) --fraction $(HOTSPOTS_FRACTION) \
		--def $(IR_RUN)/layout/final.def --bumps signoff/bumps.toml --config $(CONFIG) \
		--csv $(call hotspots_table,csv) --rst $(call hotspots_table,rst) $(IR_RUN) > $(HOTSPOTS).new \
		|| { rm -f $(HOTSPOTS).new; exit 1; }
	mv $(HOTSPOTS).new $(HOTSPOTS)
	@cat $(HOTSPOTS)

# bins of a new placement judged on fixed thresholds against an earlier sign-off run on the same 5 um grid
# (make hotspots-fixed IR_RUN=build/signoff/chp-r12)
# the thresholds are those of the 0.8 rule on release 1.1.1's sign-off run (build/hotspots-1.1.1.txt)
HOTSPOTS_AGAINST ?= build/signoff/chp-eco1
HOTSPOTS_FIXED_MV := VDD=8.79,VSS=8.91
ifeq ($(origin HOTSPOTS),file)
hotspots-fixed: HOTSPOTS = build/hotspots-fixed-$(notdir $(IR_RUN)).txt
endif

.PHONY: hotspots-fixed

# The report is kept when the script gives a verdict, also a failing one, so the new bins can be read. A missing or
# unreadable table gives no verdict, and then nothing is kept.
hotspots-fixed:
	@test "$(suffix $(HOTSPOTS))" = .txt || { echo "hotspots: HOTSPOTS must end in .txt, the tables go beside it"; exit 1; }
	@mkdir -p $(dir $(HOTSPOTS))
	rm -f $(HOTSPOTS) $(call hotspots_table,csv) $(call hotspots_table,rst)
	status=0; python3 scripts/ir_hotspots.py --supply $(IR_SUPPLY) --bin-um $(HOTSPOTS_BIN_UM) \
		--threshold-mv $(HOTSPOTS_FIXED_MV) --against $(HOTSPOTS_AGAINST) \
		--csv $(call hotspots_table,csv) --rst $(call hotspots_table,rst) $(IR_RUN) > $(HOTSPOTS).new || status=$$?; \
	if grep -q '^hotspots: ' $(HOTSPOTS).new; then mv $(HOTSPOTS).new $(HOTSPOTS); cat $(HOTSPOTS); \
	else rm -f $(HOTSPOTS).new $(call hotspots_table,csv) $(call hotspots_table,rst); fi; \
	exit $$status
