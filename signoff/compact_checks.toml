# the compact derivative's spare cells, against a copy of its layout with one spare input taken off its tie net
[[fault]]
name = "compact_untied_spare"
build = "python3 tests/faults/plant.py untie-spare build/compact/final/rebun_tlp.def --instance spare_r0_c0_nand2 --pin A"
command = "make --no-print-directory compact-spare-check"
says = "FAIL  every spare input on its cluster's tie cell: spare_r0_c0_nand2 A"
needs = ["build/compact/final/rebun_tlp.def", "build/compact/scan/chains.txt"]
