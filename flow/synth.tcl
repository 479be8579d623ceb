yosys -import
set out $::env(JROI_SYNTH_OUT)

# The primitive declarations come from the project's simulation models and are blackboxed,
# because read_slang does not see the parameters of Yosys's own library cells.
set primitives {DP16KD EHXPLLL ECLKSYNCB ECLKBRIDGECS CLKDIVF DELAYG DELAYF IDDRX2F IDDRX1F ODDRX1F DCCA BB}
set blackbox_args {}
foreach cell $primitives { lappend blackbox_args --blackboxed-module $cell }
# BUILD reads the first 32 bits of the hash of the RTL sources, which tools/flow.sh computes.
set build_id $::env(JROI_BUILD_ID)
read_slang -D SYNTHESIS {*}$blackbox_args sim/ecp5_ram_models.sv sim/ecp5_io_models.sv \
  -f flow/rtl.f --top jroi_top -G BUILD_ID=32'h$build_id
hierarchy -check -top jroi_top

# The per-pin SRAM release registers and load enable copies, the lanes' copies of the
# timebase and of the queue resets, the spy's copy of its capture FIFO's read reset, the
# per-unit copies of the register bus (copy_req, copy_we, copy_address, copy_data) and of
# the register read address and the dispatch's copy of the engine loads are identical by
# design, so they are kept from merging. Both registers of a pair carry keep, because
# opt_merge removes the one without it. syn_useioff tells nextpnr to pack each release
# register into the tristate register of its pin's I/O cell, and nextpnr stops with an
# error if one cannot be packed.
yosys proc
setattr -set keep 1 w:*g_release*release_q %ci1 t:\$dff %i
setattr -set syn_useioff 1 w:*g_release*release_q %ci1 t:\$dff %i
setattr -set keep 1 w:*time_copy %ci1 t:\$dff %i
setattr -set keep 1 w:*rst_queue_read %ci1 t:\$dff %i
setattr -set keep 1 w:*rst_queue_write %ci1 t:\$dff %i
setattr -set keep 1 w:*rst_capture_read %ci1 t:\$dff %i
setattr -set keep 1 w:*g_mid*mid_early %ci1 t:\$dff %i
setattr -set keep 1 w:*g_mid*mid_near %ci1 t:\$dff %i
setattr -set keep 1 w:*address_copy %ci1 t:\$dff %i
setattr -set keep 1 w:*copy_* %ci1 t:\$dff %i
setattr -set keep 1 w:*load_copy %ci1 t:\$dff %i
setattr -set keep 1 w:u_core.u_query.load %ci1 t:\$dff %i

# The BUILD value's net is kept, so that tools/check_build.py finds it in the netlist.
setattr -set keep 1 w:build_id

hierarchy -top jroi_top
script flow/ecp5_map.ys
write_json $out/jroi.json
tee -o $out/stat.txt stat
