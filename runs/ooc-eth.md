# Ethernet host port, out of context

We timed the host port (`eth_host` with its receive FIFO, request and result RAMs, bus master and transmitter) alone on the LFE5U-85F, speed grade 7, CABGA554, with `tools/ooc_eth.sh`. The flow is `read_slang -D SYNTHESIS -D ETH_FABRIC_DDR`, `synth_ecp5 -nowidelut -top eth_host`, then `nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --freq 166.67`. The target is a third above 125 MHz for both `eth_clk` and `rgmii_rxc`. The script reads Fmax from the nextpnr report and fails unless both clocks are in it and both reach 166.67 MHz, and unless the port uses at most 6 block RAMs.

An out-of-context design has no I/O sites, and nextpnr refuses an ODDRX1F whose output is not a top-level pin. `ETH_FABRIC_DDR` therefore replaces the IDDRX1F and ODDRX1F cells with fabric flip-flops of the same latency (a rising-edge and a falling-edge flop whose exclusive or drives the pin on the transmit side). The paths into and out of the I/O cells are not timed here.

## Results

| Run | Change | eth_clk | rgmii_rxc | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | first complete RTL | 112.68 MHz | 195.89 MHz | 1,618 | 2,376 | 2 |
| 2 | overrun count through a pulse synchronizer, XOR stand-in for ODDRX1F | 124.75 MHz | 204.21 MHz | 1,628 | 2,353 | 2 |
| 3 | fabric register straight after each inferred RAM | 139.16 MHz | 177.09 MHz | 1,621 | 2,418 | 2 |
| 4 | byte position ranges decoded one stage ahead | 146.93 MHz | 191.98 MHz | 1,608 | 2,472 | 2 |
| 5 | `no_rw_check` on the inferred RAMs | 144.05 MHz | 191.09 MHz | 1,534 | 2,325 | 2 |
| 6 | length checks one stage before the commit | 154.30 MHz | 199.28 MHz | 1,529 | 2,328 | 2 |
| 7 | held request and ARP fields follow the header while nothing waits | 144.84 MHz | 190.11 MHz | 1,538 | 2,330 | 2 |
| 8 | DP16KD instantiated, 1Kx18, port B output register | 171.61 MHz | 184.81 MHz | 1,530 | 2,266 | 4 |
| 9 | counter saturation test registered | 160.44 MHz | 209.60 MHz | 1,540 | 2,274 | 4 |
| 10 | transmit header register under single registered controls | 187.58 MHz | 196.66 MHz | 1,409 | 2,277 | 4 |
| 11 | 2b4be0a, spy burst readout, overrun count and receive reset count added since run 10 | 125.45 / 119.76 MHz | 180.83 / 191.94 MHz | 1,681 | 2,414 | 4 |
| 12 | ccd596c, overrun delta and reply payload length registered | 155.96 / 156.79 MHz | 201.49 / 199.28 MHz | 1,671 | 2,436 | 4 |
| 13 | 529a025, operation kind and last burst word decoded a cycle ahead | 166.06 / 161.34 MHz | 191.09 / 196.39 MHz | 1,674 | 2,441 | 4 |
| 14 | ccc4164, burst end and watchdog expiry as single flags | 171.14 / 182.05 MHz | 182.98 / 194.78 MHz | 1,668 | 2,443 | 4 |
| 15 | 6304eb0, end of each transmit part and the state after it registered | 189.97 / 174.13 MHz | 206.61 / 182.45 MHz | 1,627 | 2,446 | 4 |

Runs 1 to 10 are seed 1 unless noted. From run 11 on, each Fmax cell gives seed 1, then seed 2, and the change names the commit that was run. LUT4 and FF are the Yosys `stat` counts. nextpnr placed 2,683 TRELLIS_COMB and 2,446 TRELLIS_FF in run 15 (3 % of the device), and 4 DP16KD of 208.

Run 1 failed twice over. The fabric stand-in drove `rgmii_txc` from `eth_clk` directly, so nextpnr named the clock after the pin and the script found no `eth_clk` in the report. The worst path was in `cdc_event_count`, which adds a gray-decoded delta into a 33-bit saturating sum. Overruns are at least a frame apart, so a pulse synchronizer and a local counter do the same job. In run 2 the worst path started at the result RAM, whose unregistered clock-to-out is 5.05 ns, and went through the transmit byte multiplexer. A fabric register after the RAM (run 3) helped only until placement put it far from the block (run 7, 1.86 ns of routing after the 5.05 ns). Yosys cannot infer the DP16KD output register, so `eth_ram` now instantiates DP16KD in 1Kx18 mode with REGMODE_B OUTREG, as the store does. Runs 3 to 7 took the receive parser apart: the byte position is now decoded a stage ahead, the length checks a stage before the commit, and the 120 bits of request fields are loaded whenever no request waits, so the commit drives no wide enable. Run 8 passed on seed 1 with 3 % margin. In run 9 seed 1 failed (160.44 MHz) and seed 2 passed (167.03 MHz), with the worst path from the transmit state into the load and shift enables of the 400-bit header register. Those enables are now single flip-flops.

The spy burst readout, the receive overrun count through `cdc_event_count` and the receive reset count took `eth_clk` to 125.45 and 119.76 MHz (run 11). The two seeds showed two causes. On seed 1 the worst path (7.97 ns) ran from the synchronized gray count of the overruns through its decode, the subtraction of the previous count and the 33-bit saturating sum into `total`. On seed 2 (8.35 ns) it ran from `reply_burst_words` through the three-term payload length adder of the transmitter and the pad length compare into `pad_left`. `cdc_event_count` now registers the delta and takes the carry out of the sum as the saturation, and its total stays clear for five cycles after a reset instead of four, so it still drops the events that were in flight. The transmitter copies the payload length into a register in every cycle, which is safe because the master holds the reply while `reply_valid` is high, and works out the pad length with the IP and UDP lengths in the first PREPARE cycle (run 12).

The worst paths then moved into the bus master, from the burst word count compare and from the operation code decode into the 16-bit `op_address` and `bus_addr` enables. TAKE_DATA now registers one flag for each operation kind, and the compare of the word count is registered (run 13). After that the bus answer itself, with the 10-input AND of the watchdog, still drove the `op_address` set and reset. The watchdog counts from 1 with one bit more and ends the transfer at its top bit, and BURST_BUS only sets `burst_complete`, from which BURST_DONE loads `op_address` and `reply_burst_words` (run 14). Both clocks passed on both seeds from run 14, seed 1 with 2.7 % margin on a path from `header_left` through the choice of the next transmit part into `state`. The end of each part and the state after it are now registered (run 15). None of these changes is meant to move a reply or a bus transfer on the pins, and the watchdog still ends a transfer after 1,024 cycles. We logged the RGMII transmit pins, the register bus and `phy_reset_n` on both edges of `eth_clk` in a copy of the unit testbench, and the logs of 2b4be0a and 6304eb0 are identical in all 11 cases. No unit case runs a burst, so the burst path was checked only by its results, in the spy unit testbench and the top-level runs. Every counter that crosses through `cdc_event_count` (RX_OVERRUNS here, and the link and seed counters in the core) shows an event one destination cycle later than before.

Final run of the script, seeds 1 and 2 one after the other:

| Seed | eth_clk | rgmii_rxc | Result |
|---|---|---|---|
| 1 | 189.97 MHz | 206.61 MHz | pass |
| 2 | 174.13 MHz | 182.45 MHz | pass |

```
Info: Max frequency for clock 'rgmii_rxc': 182.45 MHz (PASS at 166.67 MHz)
Info: Max frequency for clock   'eth_clk': 174.13 MHz (PASS at 166.67 MHz)
Info: Max delay posedge eth_clk   -> posedge rgmii_rxc: 1.29 ns
Info: Max delay posedge rgmii_rxc -> posedge eth_clk  : 1.09 ns
Info:   clk-to-q  0.46  0.46 Source u_tx_frame.state_TRELLIS_FF_Q.Q
Info:      setup  0.36  5.74 Source u_tx_frame.result_address_TRELLIS_FF_Q.LSR
```

This is seed 2 of run 15. Its worst path runs from the transmit state through the result RAM read decode into the reset of `result_address`, and the worst `rgmii_rxc` path (5.48 ns) runs from the FIFO's read pointer copy into the reset of the receiver's `out_word`.

The cross-domain delays are the gray pointers and unit-reset handshake of the receive FIFO and the gray count of the overruns, within the 8 ns bound of those crossings. Seeds 3 and 4 were not run.

The timing check was seen to fail on runs 1 to 7, on seed 1 of run 9 and on both seeds of runs 11 to 13, and its missing-clock check on run 1. The block RAM limit was not seen to fail.

At 6304eb0 `tb/unit/eth/run.sh` gave 11 passed, `tb/unit/eth/mutants.sh` 7 caught, `tb/unit/spy/run.sh` 5 passed and `tb/unit/io/run.sh` 8 passed (the last covers `cdc_event_count` in the link and seed receivers). `python3 tools/run_tb.py --jobs 2` gave 32 passed, 0 failed, with the host port runs host_phy, reset_eth, reset_sram and spy_full_load among them, and `tools/lint.sh` was clean. `tools/ooc_io.sh`, which times the receivers that share `cdc_event_count`, was not run, and neither were the Icarus, coverage and gate-level runs.

## Testbench

`tb/unit/eth/run.sh` builds `eth_host` with the project's DP16KD, IDDRX1F and ODDRX1F models in Verilator 5.046 (`--binary --timing`) and runs each case in its own process. The PHY model drives `rgmii_rxc` 250 ppm fast against `eth_clk`, changes the receive data 2 ns before each clock edge, and samples the transmit pins 2 ns after each edge of `rgmii_txc`. Every reply is checked for preamble, FCS, MAC, IP and UDP headers, header checksum, padding, and each operation against the log of the register target model behind the bus. The target answers in 1 to 20 cycles, with `bus_err` for 3000h to 30FFh, never for 7777h, and for everything while a domain reset is modelled. It fails the case if `bus_req` changes or falls before the answer, or stays up after it. A case also fails on any DP16KD port collision that the model reports. The last run, at 6304eb0, gave 11 passed, 0 failed (rx_reset is described under the receive reset count below):

| Case | Figures from the run |
|---|---|
| arp | 64-byte ARP reply checked field by field, a request for another IP dropped, ARP_REPLIES 1, FRAMES_DROPPED 1 |
| read_write | 16 writes, 16 reads back in reverse order, write and read of one register twice, 37 transfers, REQUESTS 3 |
| bad_fcs | a bad FCS and a frame with RX_ER give no reply and no transfer, RX_ERRORS 2 |
| other_address | other IP, other MAC, other port and a bad header checksum dropped, FRAMES_DROPPED 4, then broadcast MAC to our IP answered |
| bus_error | statuses 01 01 00 02 00 02 00 for errors, unknown codes 05h and 00h, and good transfers, BUS_ERRORS 2 |
| watchdog | an unanswered transfer ends after 1,024 cycles with 01h, the next one succeeds |
| domain_reset | 48 operations with the target down for 150 cycles in the middle, 15 answered 01h, every one after it 00h |
| back_to_back | three requests back to back: two answered in order, the third dropped and never executed. Two more during a reply: the first answered, the second dropped, REQUESTS_DROPPED 2 |
| limit | 64 operations answered in full (562-byte frame), 65 operations and a payload short of its count answered with the error reply |
| port_reset | `rst_eth` for 4 cycles in mid-request, a request in the first cycle after it answered, STATUS 3 once the PHY reset is released |

The last run of `tb/unit/eth/mutants.sh`, at 6304eb0, gave 7 caught, 0 missed. It copies the RTL to `build/eth/mutants/`, plants one fault, and expects the named cases to fail: the FCS check removed, the destination IP check removed, the queue without its limit of one, the operation limit at 65, a bus error reported as done, the reply header checksum short of one term, and the overrun of a receive reset dropped. Each fault that was caught failed for its own reason (for example `operation 0 of 1005: bus saw we 1 addr 0700` when the queue had no limit).

| Fault | Cases | Result |
|---|---|---|
| fcs_ignored | bad_fcs | caught, unexpected reply and bus transfer |
| ip_not_checked | other_address | caught, unexpected reply and bus transfer |
| queue_unbounded | back_to_back | caught, the dropped request replaced the waiting one |
| limit_65 | limit | caught, 65 operations executed and answered in full |
| bus_error_done | bus_error, domain_reset | caught by both, status 00h where 01h was due |
| checksum_short | read_write | caught, reply header checksum wrong |
| rx_reset_uncounted | rx_reset | caught, RX_OVERRUNS 0 where 2 were due |

## Weaknesses and what was not run

- The paths into and out of the I/O cells were not timed, and there is no RGMII timing budget at the pins yet. The full-chip place and route with the pin constraints has to show them.
- This unit testbench does not simulate the port behind the real `reg_bridge`. The top-level run `host_phy` does, including a bridge time-out followed by a late answer (DR-33, `doc/testplan.rst`).
- Only 1000 Mb/s is supported, and the PHY must add both RGMII delays. There is no MDIO, no ICMP echo, no VLAN, no IP options or fragments, and the UDP checksum is neither checked nor generated.
- A request is never replayed. A host that loses a reply cannot ask for it again, and a repeated write is executed again.
- The request and result RAMs hold 4 DP16KD, against the 6 that the resource table gives to the host port and register bus together.
- No Icarus four-state run, no coverage measurement and no gate-level run were made for the port.

## Receive reset count

A reset of the receive domain alone now counts the frame that it cuts in RX_OVERRUNS (DR-46). The receiver holds a frame open from its SFD, the reset raises one overrun for an open frame that is not cut, and the overruns cross into `eth_clk` through `cdc_event_count`. We ran `tools/ooc_eth.sh` on seeds 1 and 2 before and after.

| RTL | Seed | eth_clk | rgmii_rxc | LUT4 | FF |
|---|---|---|---|---|---|
| a73f490, before the change | 1 | 117.76 MHz | 201.09 MHz | 1,657 | 2,381 |
| a73f490, before the change | 2 | 122.29 MHz | 203.96 MHz | 1,657 | 2,381 |
| 8692f0c, frame-open flag cleared on the FIFO ready | 1 | 123.98 MHz | 155.23 MHz | 1,675 | 2,409 |
| the same with the SFD compare registered | 1 | 134.41 MHz | 171.00 MHz | 1,666 | 2,411 |
| the same with the SFD compare registered | 2 | 121.80 MHz | 162.58 MHz | 1,666 | 2,411 |
| flag closed the cycle after the frame ends | 1 | 120.80 MHz | 202.51 MHz | 1,666 | 2,412 |
| flag closed the cycle after the frame ends | 2 | 123.85 MHz | 198.69 MHz | 1,666 | 2,412 |

The first version cleared the flag in three branches that depend on the FIFO's ready, so the path ran from the write pointer through the level compare and four LUT levels into the flag. The SFD and preamble compares are now registered with the byte, and the flag closes in the cycle after the frame ends, when its last byte has been offered. A last byte that the FIFO refuses sets `cut`, so a reset in that cycle does not count the frame twice. `rgmii_rxc` is back at its old figures.

```
Info:      setup  0.00  6.15 Source u_rgmii_rx.frame_open_TRELLIS_FF_Q.DI        (seed 2, 162.58 MHz)
eth_clk: Fmax 120.80 MHz, target 166.67 MHz, FAIL                               (seed 1, final)
rgmii_rxc: Fmax 202.51 MHz, target 166.67 MHz, pass
```

The script fails on `eth_clk` on every one of these runs, the base included. The worst path goes from the readout's word count in the bus master through the reply length adders of `eth_tx_frame`, which came with the spy readout in 6014668, after run 10. On both seeds, before and after the change, it is below the 125 MHz of the clock itself. The change of the count does not touch that path, and we did not rework it there. Runs 11 to 15 above do. Seeds 3 and 4 were not run.

`tb/unit/eth/run.sh` gave 11 passed, 0 failed with the new case rx_reset: two request frames cut by a reset of `rst_rx` alone and a reset at idle, a request answered after each, RX_OVERRUNS 2 and RX_ERRORS 0. On the RTL of a73f490 it reads RX_OVERRUNS 0. `tb/unit/eth/mutants.sh rx_reset_uncounted`, which drops the overrun of the reset, was caught by rx_reset.
