# ECP5 technology mapping, shared by the full-size synthesis (flow/synth.tcl) and the units
# synthesized alone (tools/ooc_*.sh). The caller reads the sources, sets the top module and
# writes the netlist.
#
# nextpnr packs every carry chain with a CCU2C of its own at each end (four logic cells),
# so a chain of two or three CCU2C costs as much again in packing. Adders, subtractors and
# comparators of up to 10 result bits are therefore mapped to LUT4 logic and only wider
# ones to carry chains (synth_lattice already does so up to 4 bits). On the netlist of
# release 1.4 this took the packed logic cells from 75,234 to 72,021 (1,313 to 318 chains);
# limits of 6, 8, 12, 14 and 18 bits gave 73,740, 73,331, 72,010, 72,509 and 72,897.
synth_ecp5 -nowidelut -run begin:map_gates
techmap -map +/techmap.v t:$alu r:Y_WIDTH<=10 %i
synth_ecp5 -nowidelut -run map_gates:map_ffs

# The eight flip-flops of a tile share one clock and one LSR net, and the two of a slice one
# clock enable (nextpnr's ECP5 slice rules), so a flip-flop whose synchronous reset, set or
# enable is a signal of only a few flip-flops needs a tile or a slice that no other one can
# share, and the static placer's strict legalisation cannot free one in a crowded box
# (doc/floorplan.rst). A synchronous reset or set that fewer than 16 flip-flops use, and a
# clock enable that fewer than 4 use, are therefore built into the flip-flops' data logic.
# This is synth_lattice's own map_ffs legalisation with the two limits added, so the map_ffs
# step that follows finds every flip-flop legal. On the release 1.4 RTL it took the clock
# and LSR sets from 599 to 170 (those with fewer than 16 flip-flops from 441 to 17) and the
# clock enable nets from 1,678 to 892 (none with fewer than 4), for 1,184 more logic cells
# (73,205). Limits of 8 and none left 234 sets and 1,481 nets (72,397 cells).
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x -minsrst 16 -mince 4
synth_ecp5 -nowidelut -run map_ffs:json
