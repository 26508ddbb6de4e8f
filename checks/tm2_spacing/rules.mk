# TopMetal2 spacing beside wide lines (TM2.bR) on the final layouts
.PHONY: check-tm2-spacing check-tm2-spacing-partition check-tm2-spacing-bad

tm2_spacing_run := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3) checks/tm2_spacing/tm2_spacing.py

check-tm2-spacing:
	$(tm2_spacing_run) build/roubaix_tia/final.gds --expect present --report build/checks/tm2_spacing/roubaix_tia.txt

# The partition draws no TopMetal2, and the check says so rather than judging nothing.
check-tm2-spacing-partition:
	$(tm2_spacing_run) build/tia_group/final.gds --expect absent --report build/checks/tm2_spacing/tia_group.txt

# The check must find exactly the three faults of the bad layout and none in the near misses.
check-tm2-spacing-bad:
	$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) tests/cases/tm2_spacing/make_pairs.py build/checks/tm2_spacing/cases
	! $(tm2_spacing_run) build/checks/tm2_spacing/cases/pairs_bad.gds --expect present --report build/checks/tm2_spacing/cases/pairs_bad.txt
	grep -q "^3 violations" build/checks/tm2_spacing/cases/pairs_bad.txt
	$(tm2_spacing_run) build/checks/tm2_spacing/cases/pairs_clean.gds --expect present --report build/checks/tm2_spacing/cases/pairs_clean.txt
