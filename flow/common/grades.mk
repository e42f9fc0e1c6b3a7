# ============================================================================
# grades.mk : speed grades
# ============================================================================
# The block has two speed grades (Eisenach-WGU Specification, Section 7).
# Each level has one layout, closed at the faster grade and signed off at
# both. A grade's core clock period is given in ps; cfg_clk is clk divided by
# two at both. The constraints read the period from WGU_CLK_PERIOD_PS, which
# each grade's sign-off configuration sets in its modes and which the layout
# flow, its synthesis and its views take from here.

GRADES                := g1063 g1200
GRADE_PERIOD_PS.g1063 := 941
GRADE_PERIOD_PS.g1200 := 833

# Sign-off configuration of each level at each grade
GRADE_SUFFIX.g1063    :=
GRADE_SUFFIX.g1200    := _g1200

# The grade that the layouts close at
LAYOUT_GRADE          := g1200
export WGU_CLK_PERIOD_PS := $(GRADE_PERIOD_PS.$(LAYOUT_GRADE))

# Every stamp that hashes a constraint file hashes this file too.
GRADE_FILE            := flow/common/grades.mk
