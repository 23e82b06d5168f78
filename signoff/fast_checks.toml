# the 1.05 GHz revision's own checks, each against a copy of the revision damaged in place
# the targets have no layout prerequisites, so nothing is rebuilt in the copy.

[[fault]]
name = "fast_touch_over_budget"
build = "python3 tests/faults/eco_damage.py resize build/fast/final/rebun_tlp.def --percent 5"
command = "make --no-print-directory fast-touch"
says = "eco-touch FAIL"
needs = ["build/final/rebun_tlp.def", "build/fast/final/rebun_tlp.def"]

[[fault]]
name = "fast_moved_macro"
build = "python3 tests/faults/eco_damage.py move-macro build/fast/final/rebun_tlp.def"
command = "make --no-print-directory fast-fixed"
says = "differs: macro"
needs = ["build/final/rebun_tlp.def", "build/fast/final/rebun_tlp.def"]

[[fault]]
name = "fast_deleted_strap"
build = "python3 tests/faults/eco_damage.py delete-strap build/fast/final/rebun_tlp.def"
command = "make --no-print-directory fast-fixed"
says = "VDD wiring missing from the revision: 1"
needs = ["build/final/rebun_tlp.def", "build/fast/final/rebun_tlp.def"]

[[fault]]
name = "fast_inverted_gate"
build = "python3 tests/faults/eco_damage.py invert-gate build/fast/final/rebun_tlp.v"
command = "make --no-print-directory fast-equiv"
says = "eco-equiv FAIL: exit 1"
needs = ["build/final/rebun_tlp.v", "build/fast/final/rebun_tlp.v"]
