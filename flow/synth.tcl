yosys -import
set out $::env(JROI_SYNTH_OUT)

read_verilog -lib +/ecp5/cells_bb.v
read_slang -D SYNTHESIS -f flow/rtl.f --top jroi_top
hierarchy -check -top jroi_top

synth_ecp5 -nowidelut -top jroi_top -json $out/jroi.json
tee -o $out/stat.txt stat
