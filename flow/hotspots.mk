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
