# the stepping's spare cells, against a copy of its layout with one spare input taken off its tie net
[[fault]]
name = "stepping2_untied_spare"
build = "python3 tests/faults/plant.py untie-spare build/stepping2/final/rebun_tlp.def --instance spare_r5_c8_nand2 --pin B"
command = "make --no-print-directory stepping2-spare-check"
says = "FAIL  every spare input on its cluster's tie cell: spare_r5_c8_nand2 B"
needs = ["build/stepping2/final/rebun_tlp.def", "build/stepping2/scan/chains.txt"]
