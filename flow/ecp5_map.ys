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
synth_ecp5 -nowidelut -run map_gates:json
