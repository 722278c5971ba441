# 1.2 GHz speed grade, wmu_1200: the RTL frozen for A0 through A0's flow at 833.3 ps, in a build folder of its
# own with the grade's constraints. make grade-TARGET makes TARGET for the grade (grade-place, grade-gds,
# grade-early, grade-check-routed, grade-views, grade-signoff-level).

GRADE_BUILD = build/wmu_1200

# Threshold-voltage plan: after each setup repair of the tree and global route stages, every cell on a path still
# under 10 ps (tree) or 17 ps (global route) of setup slack goes to SLVT, up to 20% of the cells, which leaves 5 points
# of the 25% limit to the repairs' own swaps (specification, "1.2 GHz speed grade").
GRADE_CTS = CTS_SETUP_MARGIN=5 CTS_HOLD_MARGIN=15 CTS_SLVT_SLACK=10 SLVT_SHARE=20 $(GRADE_SKEW)
# Useful skew at clock gates: a gate whose enable is under 10 ps of setup slack after the tree's repairs, and whose
# registers launch with time to spare, is clocked one balancing step later, ending at most 10 ps after the latest
# group (specification, "1.2 GHz speed grade").
GRADE_SKEW = CTS_SKEW_SLACK=10 CTS_SKEW_ROOM=10
GRADE_GRT = GRT_SETUP_MARGIN=12 GRT_HOLD_MARGIN=10 GRT_SLEW_MARGIN=15 GRT_SLVT_SLACK=17 SLVT_SHARE=20
# The repair stage reads the constraints over the extracted wires, as sign-off does, and aims for 8 ps of hold:
# the 6 ps that flat timing at the top needs, the 1.3 ps that the rerouted nets of the grade's repair round took
# (run 33) and the 0.2 ps by which one register serving both corners moves the port budgets at FF (run 34). A
# round that leaves less than 6 ps at either corner is followed by another. A cell at a router marker that a round
# leaves is moved in the next (runs 35 and 37). A pin that slew repair leaves over the 70 ps limit on its extracted
# wire has its driver swapped to SLVT, as in B0. The clock round takes out a padding buffer of the tree whose
# registers launch a path short of setup, if their own inputs can spare its delay and their clock stays within
# 70 ps of the latest clock pin, 10 ps inside the 80 ps skew limit (specification, "1.2 GHz speed grade").
GRADE_ECO = ECO_HOLD_MARGIN=8 ECO_HOLD_TARGET=6 ECO_SDC_ON_WIRES=1 ECO_MARKER_MOVES=1 ECO_ROUNDS=2 ECO_AREA=150 \
  ECO_CLOCK_SLEW=60 DRT_END_ITER=$(ECO_END_ITER) ECO_SLVT_SLACK=10 SLVT_SHARE=20 ECO_SLEW_SWAP=1 ECO_SKEW_ROOM=70

GRADE = LEVEL=wmu_1200 BUILD=$(GRADE_BUILD) SDC_FILE=grade/func.sdc SHIFT_SDC_FILE=grade/shift.sdc \
  ABC_CLOCK_PERIOD_IN_PS=833.3 CTS_MARGINS="$(GRADE_CTS)" GRT_MARGINS="$(GRADE_GRT)" \
  ECO_SETTINGS="$(GRADE_ECO)" HOLD_FLOOR=6

grade-%:
	$(MAKE) --no-print-directory $* $(GRADE)
