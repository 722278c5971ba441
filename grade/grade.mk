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
# The repair stage's hold margin is 6 ps, against A0's 3, because sign-off read the grade's input port paths at FF
# 3.6 ps worse than the stage did (run 28).
GRADE_ECO = ECO_HOLD_MARGIN=6 ECO_ROUNDS=2 ECO_AREA=150 ECO_CLOCK_SLEW=60 DRT_END_ITER=$(ECO_END_ITER) \
  ECO_SLVT_SLACK=10 SLVT_SHARE=20

GRADE = LEVEL=wmu_1200 BUILD=$(GRADE_BUILD) SDC_FILE=grade/func.sdc SHIFT_SDC_FILE=grade/shift.sdc \
  ABC_CLOCK_PERIOD_IN_PS=833.3 CTS_MARGINS="$(GRADE_CTS)" GRT_MARGINS="$(GRADE_GRT)" \
  ECO_SETTINGS="$(GRADE_ECO)"

grade-%:
	$(MAKE) --no-print-directory $* $(GRADE)
