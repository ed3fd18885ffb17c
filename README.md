# Three-port transaction bridge on the LFE5U-85F

This is the production image of a transaction bridge for the LFE5U-85F (speed
grade 8, CABGA381). One upstream LVDS link from the switch ASIC (six data
pairs and a forwarded clock each way) fans out to three downstream LVDS links
to endpoint controllers (two data pairs and a clock each way), all at
600 Mb/s per lane. Requests are routed by address windows. Reads get a local
tag on their port, the endpoints answer in 128-byte split completions, and
each port's tracker and 48 KB reorder buffer merge them back, in request
order and in pieces of up to 256 bytes, under the host's requester ID and
tag. A register file in an 8 KB BAR0 window is reachable in-band and over
SPI. A lost downstream link answers every request outstanding to it with an
error completion within 20 µs while the other ports carry on. Per-requester
caps bound the reads that each requester has outstanding on the three ports
together, and a hold mask sent to the switch keeps a capped requester from
holding the others back.

The design is written in SystemVerilog and built with Yosys (read_slang,
synth_ecp5 -nowidelut, each core_clk unit mapped to LUTs on its own),
nextpnr-ecp5 and ecppack. It is tested under
Verilator against our own models of the geared I/O primitives, a bit-level
LVDS channel and behavioural far ends, and the link protocol, the tracker
pipeline and the requester caps are model-checked in Murphi.

## Main after release 1.1

Main carries the fixes of ten defects of release 1.1, each shown by an input
at the pins against the interface and the specification (design review rows
30 to 38), and no release has been cut from it, so its VERSION register still
reads 0x0001_0001 (known issue 29). The fixes change the bridge as follows.

- A posted write behind an in-band CONTROL write of the same frame follows the
  new enables, so it is delivered or dropped and counted once, and its credit
  returns once.
- A read or I/O write behind an in-band CONTROL write that disables its port
  in the same frame gets a CA and never reaches the endpoint, however many
  configuration writes precede the CONTROL write. Decode records its working
  copy's enable with the request, and the pool marks the request by it.
- A disabled port's link is taken down (LINK_DOWNS counts one loss with
  LAST_DOWN 6) and held in training until the port is enabled again, so no
  request reaches the endpoint after its CA. alert_n ignores a disabled port.
- The hunt deadline runs from the first entry into hunt until a frame with a
  good CRC, every resync run is followed by a control frame, and a far end
  sends only hunt rounds until its receiver takes a good CRC. A lane stuck at
  one is therefore lost within the 20 µs of the requirement (the specification
  gives the far end's rules, which the endpoint controllers must follow).
- A frame whose source is flushed at a loss gets its whole resync run before
  the TS, and a far-end retrain counts no framing error and no hunt.
- A piece in the tracker's stages at a port flush no longer writes its tag
  after the flush.
- Six core cycles are gone from the idle completion path and four from the
  request path: the receiver forms beats, commits and aborts in its fate stage
  and passes them straight to its output registers while its queue is empty,
  the merge compares both count slots of its head, the arbiter picks from the
  sources' valids, and the transmitter picks a TLP as it is stored. A split
  read's last completion behind a 256-byte one now meets 800 ns with a 12-byte
  last piece (known issue 25).
- A known miss in `tests/known_failures.txt` waives only the failure it
  names, so tb_latency_load fails the run on any error but its latency.
- The handshake buses between core_clk and reg_clk hold across a reset of
  either domain, so a core reset cannot apply a mix of old and cleared bits.

Every figure of the status table below comes from the sign-off run of the
last RTL change, runs/2026-12-25-latency-cuts: `make full` on a clean clone of
da397ec with an empty build folder and an empty HOME, whose RTL is main's
apart from two comments that keep their line numbers (`make synth` with them
gives the same netlist, sha256 9fbb14e7...), and
`.ci/run` on a clean clone of a99709a. The models are unchanged since
f9dd603, on which `make model` passed (runs/2026-12-24-defect-fixes). The row
names another run where it differs.

Three targets are not met. At the promised load 1.1% of requests cross in under
500 ns and 27.8 to 37.2% of completions in under 800 ns (tb_latency_load, with
the load given in known issue 4). The
specification (Sizes and margins) derives this: carrying 3.0 Gb/s keeps each
downstream link 95% busy with frames of 1.87 µs, so a read request waits
1.37 µs on average. A request meets 500 ns only if it waits no more than 22 ns
(84 ns for a write), and a completion meets 800 ns only if it waits no more
than 341 ns, which 57% of completions can at best. On an idle bridge the
completion target is not met either (known issue 25). A short last piece alone
in a frame right behind the frame that completed earlier completions of its
read waits for them on the upstream link. They hold up to 384 bytes (about
0.95 µs), so the completion can start about 1.15 µs after that piece, derived
and not simulated. In the test set a 4-byte last piece behind a 256-byte
completion starts 813 to 822 ns after it (tb_latency_idle_split/four). The
request target is met on an idle bridge (447 ns at worst in tb_latency_idle),
and so are the other idle completions of the test set (531 ns at worst in
tb_latency_idle, and 782 ns for the split read with a 12-byte last piece). The
caps of release 1.1 grew the design by 2,319 logic cells, 44
more than the 2,275 that the caps document budgets for every cell the change
adds, wherever it lies.

Two targets are met only as the tools report them. Hold is met as nextpnr
reports it, which prints only failing hold paths. The SCLK-to-ECLK phase
inside the gearboxes is not timed by nextpnr. The timing budgets keep it as an
assumed window of ±1.2 ns around the ECLK edge, which our gearbox models
enforce in every simulation.

## Releases

Release 1.1 is commit e626d39, tagged `v1.1`; its VERSION register reads
0x0001_0001. It adds per-requester caps on outstanding reads: eight table
entries and an unlisted group count their reads on all three ports together,
a read at its cap waits in the non-posted pool while later reads of other
requesters pass it, and a hold mask in the upstream control frames lets the
switch ASIC stop sending a capped requester's reads. With the table at reset
the bridge behaves as release 1.0, and every rate and latency figure of
release 1.0 came out the same to the digit. Its release run,
runs/2026-12-23-release-1.1, ran `.ci/run`, `make full` and `make model` on a
clean clone with an empty build folder and an empty HOME, and every step
passed.

Release 1.0 is commit 042c604, tagged `v1.0` (VERSION 0x0001_0000), with its
release run in runs/2026-12-23-release-1.0.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, link and transaction rules, derived sizes and margins |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/pinout.rst | frozen pin and bank plan |
| doc/clocks_resets.rst | clocks, PLL settings, every crossing and its bound, resets |
| doc/timing_budgets.rst | budgets of the external interfaces, assumed figures marked |
| doc/floorplan.rst | placement regions and resources by unit |
| doc/design_review.rst | faults found in the plan and in later changes, their fixes and covers |
| doc/requester_caps.rst | the per-requester caps of release 1.1: derivations, far-end rules, size and timing, verification plan |
| runs/ | run records with report excerpts and placement pictures |

## Bring-up

The board must supply the following (doc/pinout.rst gives every ball).

| What | Where | Notes |
|---|---|---|
| 25 MHz oscillator | osc_clk, A6, bank 0, LVCMOS33 | reference of both PLLs and the register clock |
| Board reset | board_reset_n, E6, bank 0, active low | the pad has a pull-up; it resets every clock domain and both PLLs |
| 3.3 V VCCIO | banks 0, 1 and 8 | oscillator, reset, SPI and alert_n in bank 0, LEDs in bank 1, configuration in bank 8 |
| 2.5 V VCCIO | banks 2, 3, 6 and 7 | every LVDS pair; bank 3 carries no signal |
| LVDS receive | 16 pairs in banks 2, 6 and 7 | terminated on the die (100 Ω), no resistor on the board |
| LVDS transmit | 16 pairs in banks 6 and 7 | terminate at the far end |
| SPI from the board controller | spi_sck E7, spi_cs_n D7, spi_mosi C6, spi_miso C7 | mode 0, up to 5 MHz, every SCK level at least 80 ns |

Each status LED output (status_led_n[0] to [3] on A12, A13, B13 and C13) is
low while its link is up: bit 0 the upstream link, bit 1 + p downstream port
p. alert_n (E8) is low while the link of the upstream port or of an enabled
downstream port is down, while any error counter has saturated, and while the
core is in reset. A disabled port's link is held down, and its LED is off.

The board controller reaches the registers over SPI: a read is 0x03, two bytes
of byte offset, a dummy byte and four data bytes on MISO; a write is 0x02, the
offset and four data bytes, applied after the 56th bit (doc/interface.rst,
SPI port). The first accesses after reset:

| Step | Access | Expect |
|---|---|---|
| 1 | read ID (0x0000) | 0x534C_5450 |
| 2 | read VERSION (0x0004) | 0x0001_0001, release 1.1 |
| 3 | read CONTROL (0x0008) | 0x0000_0007, all three ports enabled |
| 4 | read STATUS (0x000C) about 100 µs after reset, with every far end powered and training | 0x0000_00FF: bits [3:0] links up, bits [7:4] receivers trained; a receiver trains about 81 µs after reset |
| 5 | read TRAINl (0x0200 + 4l) of every lane | bit 15 set (locked to the TS marker), the eye centre tap in bits [8:0] |
| 6 | write CONTROL = 0x0000_0107 | clears every counter and histogram, then reads 0x0000_0007 |
| 7 | read the link counters (0x0100 + 0x40i) a while later | CRC_ERRORS, FRAMING_ERRORS, NAKS_SENT and REPLAYS stay 0 on a clean board |
| 8 | write CONTROL = 0x0000_1007 | retrains port 0: STATUS bit 1 drops and returns, LINK_DOWNS of link 1 (0x015C) counts 1, its LAST_DOWN (0x0160) reads 6 |

The host then programs BAR0_BASE and the port windows (PORTp_BASE and
PORTp_LIMIT, every window off after reset) in-band or over SPI before it sends
traffic.

The requester caps are off after reset: no table entry is valid and no cap is
on, so every read is handed on as in release 1.0, and every count still runs.
To cap a requester, write its ID, cap and the valid and cap-on bits in one
write to REQe_CAP (0x0500 + 8e), or a cap for every unlisted requester to
UNLISTED_CAP (0x0540). REQe_COUNT and UNLISTED_COUNT read the live counts and
CAP_HELD counts reads parked at a cap. Set HOLD_CONTROL (0x054C) bit 0 only
when the switch ASIC takes the hold mask from the upstream control frames,
and write the switch's copy of the table with the same IDs; a switch that
checks those header bits as release 1.0 did takes a nonzero mask as a framing
error (doc/interface.rst, Requester caps).

## Building and testing

The test command, which CI runs through `.ci/run`, is

```
make ci
```

It lints the whole design, runs every unit test and the bit-level one-link
test, runs the short top-level testbench cases (traffic, resets, lost links,
registers, counters, histograms and error paths) and the planted
reference-model faults, synthesizes the whole design, packs it for the
device, and plants the faults of `scripts/mutate/faults.tsv` in copies of the
tree, each of which must be caught. It ends with one line `N passed, M
failed`. Checks and testbench cases listed in `tests/known_failures.txt`
still run and are reported with their reason. Each line names the text that
the failure message must contain, so a listed case fails the run when it fails
for any other reason (for example a latency case whose rate or scoreboard
fails), and a listed case that passes fails it too, so the list stays current.
On a clean clone of a99709a with an empty HOME the whole set took 1,524 s on
this machine's 15 cores, with 19 checks passed and none failed
(runs/2026-12-25-latency-cuts). Its tb-ci ran 81 cases, 80 passed and
tb_latency_idle_split/four failed as its listed miss.

| Target | What it runs |
|---|---|
| `make full` | the unit table, place and route on the committed seed and three others, timing and crossing checks with their controls, long simulations, coverage, the netlist smoke test, the four-state run, the bitstream |
| `make model` | the Murphi models of the link replay protocol, the tracker pipeline and the requester caps, each with its planted bugs (needs Debian's rumur) |
| `make unit-table` | cells of the synthesized netlist by unit, beside the requirements' estimates; `BASE=other.json` prints the growth against another netlist |
| `make lpf-frozen` | fails when `constraints/bridge.lpf` differs from the pin plan frozen at b59cdd9 (also in the CI set) |
| `scripts/release.sh` | the release run: `.ci/run`, `make full` and `make model` on a clean clone with an empty HOME, each timed, logs and figures in `build/release` |
| `make ooc` | out-of-context timing of each unit |
| `make ring-pnr` | the I/O-ring build that proved the pin plan |

The FPGA tools are those of this machine's image: Yosys 0.69 with read_slang,
nextpnr-ecp5 0.11.1, ecppack and the Trellis database, Verilator 5.046 and
Icarus Verilog 13. `.ci/run` installs the Debian packages it needs and fails
if one of these tools is missing. `build/` may be a link to a cache folder;
every stage is redone when the content of its inputs changes.

## Status

Every figure comes from the sign-off run of main's RTL,
runs/2026-12-25-latency-cuts, unless the row names another run. `runs/` holds each record with its
commands, report excerpts and placement picture.

| Target (the specification's) | Figure | State | Run |
|---|---|---|---|
| Pin and bank plan frozen, every clock cell placed | all 16 transmit and 16 receive pairs, 2 PLLs, 6 ECLKSYNCB, 4 CLKDIVF, ECLKBRIDGECS placed and routed, every ring clock met; `constraints/bridge.lpf` unchanged since | met | runs/2026-12-21-io-ring on b59cdd9; `make lpf-frozen` in the CI run of runs/2026-12-25-latency-cuts |
| Single transmit clock from the PLL | all 16 ODDRX2F on tx_sclk from CLKOS; the SCLK-to-ECLK phase is not timed by nextpnr and stays assumed | met, phase assumed | runs/2026-12-21-io-ring; clock cells read back on seed 1 of runs/2026-12-25-latency-cuts |
| core_clk 90 MHz in the full device | 106.19 MHz on the committed seed, 101.07 to 107.93 MHz on seeds 2 to 4, worst path 9.42 ns (9.89 ns on seed 4) | met on all four seeds | runs/2026-12-25-latency-cuts |
| tx_sclk 150 MHz | 185.19 to 191.90 MHz on the four seeds | met | runs/2026-12-25-latency-cuts |
| rx_sclk 150 MHz, four links | 190.19 to 226.76 MHz on the four seeds | met | runs/2026-12-25-latency-cuts |
| reg_clk 25 MHz | 72.44 to 77.69 MHz on the four seeds | met | runs/2026-12-25-latency-cuts |
| Hold | no hold violation printed on any of the four seeds | met as nextpnr reports it | runs/2026-12-25-latency-cuts |
| Crossings within their routed bounds | all 44 crossings listed and within bound on every seed, all 20,165 arcs between clocks listed, every row named by cells; the check fails with any row dropped and with a bound halved | met | runs/2026-12-25-latency-cuts |
| core_clk units out of context at 120 MHz, units changed since release 1.1 | upstream link layer 124.01 to 128.83, downstream 122.20 to 133.98, decode 125.68 to 132.26, register core 139.51 to 148.72, tracker 125.27 to 144.20, merge 145.41 to 147.36, whole port 122.55 to 125.93, arbiter 195.50 to 205.63, three seeds each | met, the downstream link layer by 1.8% and the whole port by 2.1% on one seed | runs/2026-12-25-latency-cuts; decode and register core in runs/2026-12-24-defect-fixes |
| core_clk units out of context at 120 MHz, units unchanged since release 1.1 | reorder read path 180.12 to 183.49 | met | `make ooc` on 00f312f |
| PHY out of context at 200 MHz | receive 221.29 to 243.72, transmit 212.45 to 222.27 MHz, both lane counts, three seeds | met | `make ooc` on 00f312f; the PHY is unchanged since |
| Size | 55,427 LUT4, 3,569 CCU2C, 1,103 LUT RAM, 38,265 FF, 112 EBR in synthesis; 72,369 logic cells after packing (86.5%) against the plan's 58% | over the estimate | runs/2026-12-25-latency-cuts |
| Requester caps grow each tracker and the arbiter by a tenth at most, in logic cells and EBR bits | trackers -6, +5 and -4 logic cells, arbiter +8, no EBR | met | runs/2026-12-23-release-1.1, `make unit-table BASE=` release-1.0 netlist |
| Requester caps within the caps document's budget of 2,275 logic cells for every cell added | +2,319: decode 1,753, register file 287, merges 43 each, link ports 26 to 53 each | not met, 44 over | runs/2026-12-23-release-1.1 |
| 3.0 Gb/s of payload each way, 256-byte writes and 512-byte reads at any dword alignment, spread over the three ports | writes 3.144 Gb/s, completions 3.041 Gb/s over 1 ms (tb_rate_full) | met, 1.4% over | runs/2026-12-25-latency-cuts |
| The same spread over four requesters, each capped at the share the caps document derives (9) | writes 3.103 Gb/s, completions 3.032 Gb/s over 1 ms (tb_cap_share) | met, 1.1% over | runs/2026-12-25-latency-cuts |
| A capped requester with deep queues does not lower the others' rate or raise their latency | two others at 2.984 and 2.966 Gb/s with the cap against 1.789 and 1.787 without, mean read latency 59.3 and 57.8 µs against 185 µs (tb_cap_deep_queue); with two reads of a requester parked under a host that ignores the mask, the three others read 2.798 Gb/s against 2.843 with the table at reset (tb_cap_coupling) | met for the deep queue; the coupling check fails, known issue 33 | runs/2026-12-25-latency-cuts |
| Every live count back to zero after random traffic from several requesters with losses, flushes, UR and byte-count errors, and equal to the testbench's count throughout | 30 rounds, 3,227 hand-offs, 1,292 parks, 3.6 million count comparisons (tb_cap_random) | met | runs/2026-12-25-latency-cuts |
| Other mixes of the rate table within their predicted band | 256-byte reads aligned 3.031 (band 3.000 to 3.234), not aligned 2.987 (2.682 to 3.069), 128-byte reads 2.733 (2.556 to 2.925) Gb/s of completions, writes within their bands too | met | runs/2026-12-25-latency-cuts |
| Request under 500 ns, completion under 800 ns (idle) | request worst 447 ns, completion worst 531 ns (tb_latency_idle, seed 52); a 512-byte read merged as 116, 256 and 140 bytes with its 12-byte last piece in a frame of its own, completion worst 768 ns (tb_latency_idle_split, CI set); the same with a 4-byte last piece, 822 ns (tb_latency_idle_split/four, CI set); a short last piece behind up to 384 bytes of earlier completions of its read, about 1.15 µs, derived and not simulated (known issue 25) | request met; completion not met | runs/2026-12-25-latency-cuts |
| The same at the promised load | 1.1% of requests under 500 ns; 27.8 to 37.2% of completions under 800 ns, completion medians 0.97 to 1.09 µs; the case's rate check (writes 3.140, completions 3.043 Gb/s) and scoreboard pass | not met, and contradicts the rate (recorded in the specification) | runs/2026-12-25-latency-cuts, tb_latency_load |
| Every outstanding request of a lost port answered within 20 µs | tb_lost_link_one, tb_lost_link_all, tb_stuck_rx_ones, tb_stuck_rx_zeros, tb_limit_sweep and tb_stuck_lane_one (one lane stuck at one in each direction, last error completion 8.70 to 11.25 µs) pass; parked and marked reads of a lost port answered (tb_cap_down_port, tb_cap_port_reenable); control frames of the hold mask can take 13 ns of the time kept in hand, derived (known issue 36) | met in simulation | runs/2026-12-25-latency-cuts, CI set |
| No request reaches an endpoint after its error completion; every posted credit returns when enables change in flight | tb_disable_no_late_request (in-band and over SPI), tb_enable_inband_off, tb_enable_inband_on and tb_disable_np_inband (reads and I/O writes behind a disabling CONTROL write with zero to four configuration writes ahead, on every port; all thirty combinations in tb_disable_np_inband/full) pass | met | runs/2026-12-25-latency-cuts, CI set and `make full` |
| Each clock domain's reset alone, in mid-traffic, with an access in the first cycle after it; an in-band register write across a core reset applied whole or not at all | core, register bus, transmit and all four receive domains pass; tb_reset_core_inband_write at six phases | met | runs/2026-12-25-latency-cuts, CI set |
| Short top-level cases (training, sizes, alignment, stalls, errors, resets, drifting clocks, lost links, registers, counters, histograms, requester caps, configuration changes in flight, link faults) | 81 cases, 14 of them of the caps and 15 of the fixes; 80 passed, and tb_latency_idle_split/four failed as its listed miss (known issue 25) | met, one listed miss | runs/2026-12-25-latency-cuts, CI set |
| A completion merged in the wrong order or with a wrong count, or a cap exceeded, fails the testbench | every planted reference-model, guard and caps fault caught (25 in `make tb-planted`); the reference model alone does not flag a request delivered that it expects answered with CA (known issue 34) | met | runs/2026-12-25-latency-cuts, CI set |
| Link protocol, tracker pipeline and caps model-checked | model-link passes at one, two and three faults (6.2, 9.1 and 3.7 million states in 47, 65 and 29 s) and with the hold mask (11.9 million in 103 s), with the hunt deadline running until a good frame, and catches its three planted senders; model-tracker passes three configurations and catches seven planted bugs; model-caps passes four configurations and catches twelve planted bugs | met | runs/2026-12-24-defect-fixes, `make model` on f9dd603 |
| Line coverage 90% | 98.7% over the CI set, every file at 90% or more except link_crc32.sv (an elaboration-time function); 96.0% over the full-length runs alone, 98.7% with both | met for the CI set | runs/2026-12-25-latency-cuts, `make tb-cov` and `make tb-cov-full` |
| Netlist smoke test | tb_smoke and tb_bar0_spi pass on the synthesized netlist, with our DP16KD model in place of the library's empty one | met | runs/2026-12-25-latency-cuts, `make tb-netlist` |
| Four-state run without unknown control outputs after reset | passes; the run ends during link training | met for reset and training | runs/2026-12-25-latency-cuts |
| Bitstream packs | the committed seed packs into 1,617,844 bytes (not committed) | met | runs/2026-12-25-latency-cuts |
| Planted faults in copies of the design and constraints | 7 of 7 caught (one LPF site, tracker, decode, receive PHY, link transmitter, merge, requester counts) | met | runs/2026-12-25-latency-cuts, CI set |

## Known issues

Each entry is a missed target, a failing or unrun check, a part not yet built,
or a weakness found by a test, a review or by reasoning, with its reason.

1. The design is larger than the plan: 72,369 logic cells after packing (86.5%
   of the device, runs/2026-12-25-latency-cuts) against the plan's 58%, and 69,183 in synthesis
   against the requirements' 48,400 LUTs. doc/floorplan.rst (Resources by
   unit) counts every unit of release 1.0 with `make unit-table` and gives the
   reason for each unit more than 20% over its estimate: the link ports (+86%
   upstream, +110% each downstream) carry link-layer function the estimate left
   out and, downstream, a 64-bit datapath for 13 bits a cycle; the trackers
   (+46%) commit at the frame CRC with per-tag state in flip-flops; the
   register file (+23%) keeps two copies of the routing configuration. Release
   1.1 adds 2,319 logic cells for the requester caps, most of them in decode
   (known issue 23), the fixes after it add 143, and the latency cuts add
   1,193, most of them in the receive halves of the four link layers, whose
   fate stage now feeds the output registers (about 260 LUT4 each out of
   context). Release 1.0 removed 2,120 cells of waste from the link
   layers. Four further savings are listed there and not made, because each
   touches one of the worst
   core_clk paths or needs a new rate run. At this fill the static placer's
   strict legalisation does not fit regions around whole link layers well
   (runs/2026-12-22-full-pnr-9).
2. core_clk has 12 to 20% of margin on the four seeds of main (101.07 to 107.93
   MHz, runs/2026-12-25-latency-cuts), 8 to 21% before the latency cuts
   (runs/2026-12-24-defect-fixes), against 11 to 19% on the same seeds of release 1.1
   (99.90 to 106.91 MHz, runs/2026-12-23-release-1.1) and 14 to 21% on release 1.0
   (102.34 to 108.51 MHz, runs/2026-12-23-release-1.0, where seeds 5 to 8 gave
   up to 111.38). The first netlist with the caps had only 6 to 8%
   (runs/2026-12-23-caps-pnr-1), all of its worst paths in decode, until decode's
   frame end and the caps' room flags were taken from registers
   (runs/2026-12-23-caps-pnr-2). The committed seed's figure moves by placement
   as much as by design: on release 1.0 it was the slowest of eight seeds, and
   on cb394cb the fastest. The margin depends on the per-unit mapping and on the
   reset tree together (runs/2026-12-22-full-pnr-10 and
   runs/2026-12-23-full-pnr-12). The worst paths are routing across the die:
   decode's slot match into the pool's order queue LUT RAM leads on three
   seeds of main (9.89 ns on seed 4, and 9.42 ns on the committed seed), and
   port 2's merge `release_valid` into its tracker's link-state logic on seed
   3 (9.30 ns), where release 1.1's committed seed had port 1's tracker from
   `stage_rd` into its link-state logic at 9.35 ns.
3. The BRIDGE_ID carried by a read in the same frame as a BRIDGE_ID write is
   free to be the old or the new one: decode routes the read by its working
   copy, but the tracker remaps it with the committed copy, which takes the
   write about four core cycles after the frame commits (doc/interface.rst
   states this outcome). Posted writes and UR completions of that frame carry
   the new ID.
4. Loaded latency: at the promised load 1.1% of requests meet 500 ns and 27.8
   to 37.2% of completions meet 800 ns (tb_latency_load, runs/2026-12-25-latency-cuts;
   0.7% and 20 to 28% before the latency cuts, 17 to 24% of completions in release 1.1), which the specification's queueing arithmetic derives and records as a contradiction
   between the rate and the latency targets. The case stays a listed miss for
   its latency targets alone, and its rate check and scoreboard pass.
   Its host offers as fast as the bridge's credits allow, with up to 12 TLPs
   waiting to be sent, in rounds of a 256-byte write aligned to 128 bytes to
   each port, twice over, and then a 512-byte read at a random dword alignment
   to each port. Each endpoint answers a read 40 to 120 ns after it arrives, in
   pieces split at 128-byte boundaries, picks at random among its four oldest
   ready reads and holds at most 16 TLPs queued to send (EP_QUEUE=16). Traffic
   runs for 50 µs of warm-up and a 300 µs window, and the latencies cover every
   request and completion of both.
5. The promised mix's completions reach 3.041 Gb/s against 3.0 (tb_rate_full,
   runs/2026-12-25-latency-cuts), 1.4% of margin, and 3.032 Gb/s spread over four requesters
   capped at 9 (tb_cap_share), 1.1%, against 3.024 and 3.006 Gb/s before the
   latency cuts and 3.038 and 3.027 Gb/s in release 1.1. We did not trace
   which change moves the figures. The short CI case (tb_rate_short, a 60 µs
   window) has read as low as 2.983 Gb/s on other commits, and 2.998 Gb/s on
   a commit that also took the transmitter's first beats from a copy of the
   beat stored last, which was therefore not landed (known issue 35).
   Over a shorter window tb_rate_full itself gives 2.977 Gb/s (SEED=223
   WARMUP_US=200 DURATION_US=600, run by hand on d3d3e55), because the
   completion data held in the bridge still grows through such a window.
6. In tb_latency_idle the slowest completions wait 189 ns in the merge for
   the beats of a commit's first completion or in the transmit link layer for
   another frame, and the worst is 531 ns against 800
   (runs/2026-12-25-latency-cuts). A completion that waits behind a 256-byte
   completion on the upstream link can miss 800 ns (known issue 25).
7. With the promised mix the bridge acks almost every endpoint completion
   frame in its own control frame, 1.8% of the bridge-to-endpoint link, which
   the request-direction arithmetic leaves out (design review row 20).
8. The upstream posted credits are shared by the three ports, so an endpoint
   that withholds its credits blocks posted writes to the other ports at the
   host (doc/interface.rst states this). Writes to a down or disabled port are
   dropped at decode and no longer hold the credits.
9. The link transmitter relies on the PHY's FIFO holding two or three beats
   when a frame starts, because its CRC word follows the last TLP beat three
   core cycles later. An underrun would cost a bad-CRC frame and a replay, not
   wrong data. No far end counted a bad CRC in the full-length runs of
   runs/2026-12-25-latency-cuts (tb_traffic/long with 9,026 requests, the four rate mixes
   and the latency cases).
10. The link counters are counted in the register file's RAM and lag the
    events by about 50 core cycles. SPI configuration changes wait while
    in-band configuration writes are queued, up to 6.4 µs.
11. Hold is checked by nextpnr's convention of printing only failing hold
    paths. The transfer from SCLK to ECLK inside the gearboxes is not timed by
    nextpnr and stays an assumed figure in the timing budgets; the gearbox
    models stop on an SCLK edge more than 1.2 ns from an ECLK edge.
12. A link whose lanes are more than 32 UI apart never enters data mode. Its
    receiver trains, falls back to the eye search once the far end sends data,
    and counts a loss with reason 7 each time, so the link stays down and
    carries nothing. It fails safe, and the requirement is 8 UI; the PHY loopback of release 1.0
    passes 28 UI on six and on two lanes, four seeds each (runs/2026-12-23-release-1.0).
13. The full-length runs reach 96.0% of the lines alone (`make tb-cov-full`,
    runs/2026-12-25-latency-cuts). Below 90% on their own are cpl_port.sv, whose missed lines the short cases reach, and link_crc32.sv
    (18.2%), because its matrix function runs at elaboration.
14. The completion stamps are exact while fewer than 1,023 frames commit after
    the needed one; beyond that a completion reads at least 2,048 cycles old
    and lands in the last bin. No case reaches that limit.
15. The heap placer cannot place this design with its regions: it stops at its
    first legalisation, and with a near-unbounded attempt limit it was still
    legalising after 30 minutes (runs/2026-12-21-full-pnr-4).
16. The clock-cell readback (`scripts/pins/read_clock_cells.py`), which fails
    a build whose CLKDIVF sits on another index than its edge clock, runs in
    `make ring-pnr` but not in `make full`. Run by hand it passes on seeds 1
    and 5 of release 1.0 (runs/2026-12-23-release-1.0), on seed 1 of
    release 1.1 (runs/2026-12-23-release-1.1) and on seed 1 of main
    (runs/2026-12-25-latency-cuts).
17. The link model's three-fault size runs with one unacknowledged frame per
    end, because with two it took 147 s, half the five minutes the
    requirements allow a model, beside a synthesis. The cases that need two
    frames in flight are checked at one and two faults only (the specification,
    Model checking, lists what the cut size leaves out).
18. The requester caps hold a capped requester's reads back at the host only
    if the switch ASIC honours the hold mask in the upstream control frames,
    which software enables with HOLD_CONTROL bit 0 (clear after reset, because
    a far end of release 1.0 takes a nonzero mask as a framing error). Without
    it, a requester capped at c with a deep queue holds each other requester
    to about c x 0.42 Gb/s of 512-byte reads, because its parked reads keep the
    host's shared non-posted credits (design review row 24, measured by
    tb_cap_deep_queue_old). Counts, caps and the lost-link sweep stay exact
    either way.
19. The tracker alone reached 124.10 MHz on one of three seeds of release 1.0
    (`make ooc` on 00f312f) and reaches 131.58 to 137.57 MHz on main's
    tracker (`make cpl-ooc` on 5232981), so it keeps 10% or more over the
    120 MHz that a unit is given out of context. Its worst path still runs
    from the request ring's read pointer `stage_rd` into the link-state
    register. The upstream link layer now keeps the least: 121.48 MHz on one
    of three seeds (`make link-ooc` on 5e282d1, against 133.10 in release 1.1),
    its worst path through the receive framer's tag logic, which the far-end
    retrain fix changed.
20. A control frame that carries a change of the hold mask and is lost whole,
    both its words read as IDLE, fails no CRC, so no resync run repairs it.
    The switch then keeps the old mask until the bridge's next control frame
    (an ack, a credit return or a keepalive). The link model leaves this case
    out (the specification, Model checking and Known weaknesses).
21. The link model checks the delivery of the hold mask in a fourth size of its
    own, with one fault, one unacknowledged frame and two changes of the mask.
    With one change at the first or third size the runs passed 11 million
    states without finishing in 240 s, so the mask is not checked with two
    frames in flight or with more than one fault; the three earlier sizes run
    with the mask at zero.
22. No testbench case changes the hold mask during link training, which is
    where the link model found its planted sender's stale mask.
23. The requester caps grow the design by 2,319 logic cells over release 1.0
    (`make unit-table` with the release-1.0 netlist as base, on 80b4be2), 44
    over the 2,275 that the caps document budgets for every cell the change
    adds. The trackers and the arbiter, which the requirement limits to a
    tenth, grow by at most 5 and 8 cells. Decode takes 1,753 of the growth,
    against an estimate of 895: the estimate left out the pool's parked choice,
    age order and per-port room flags (about 650 cells), and the registers
    that bring decode to 120 MHz out of context added 121. Synthesis alone
    moves the total by some 70 cells between netlists.
24. With the promised mix spread over four requesters capped at 9 and the
    mask honoured, 1.93 reads are parked on average and up to 6 at once
    (tb_cap_share, runs/2026-12-23-release-1.1), against the caps document's
    estimate of about 1.7 at a rise, and the host lacks a non-posted credit
    21% of the time. Writes fall from 3.144 to 3.090 Gb/s and completions
    reach 3.027 Gb/s, so the promise holds with 0.9% to spare. On main the
    same case parks 1.86 reads on average and reaches 3.103 and 3.032 Gb/s
    (runs/2026-12-25-latency-cuts), 1.1% to spare.
25. The idle completion target of 800 ns is not met. A short last piece alone
    in a frame right behind the frame that completed earlier completions of
    its read waits for them on the upstream link, since a read's completions
    leave in order. With reads of at most 512 bytes, on either grid of the
    merge, they hold at most 384 bytes (about 0.95 µs), and the completion can
    start about 1.15 µs after that piece. An example is a 384-byte read from
    0x84 past a 256-byte boundary, merged as 124, 256 and 4 bytes, whose first
    three pieces share a frame: the 822 ns measured below for a 4-byte piece
    behind a 256-byte completion, plus 0.31 µs for the 124-byte completion
    that goes ahead of the 256-byte one in their group frame, gives 1.13 µs.
    This figure is derived; no case of the test set sends that grouping. No
    cut of a few cycles covers a wait of this size. In the test set, the last
    completion of a 512-byte read from 0x484 of a page, merged as 124, 256 and
    132 bytes, whose 4-byte last piece comes alone in a frame right behind the
    frame that completed the 256-byte chunk, starts 822, 816 and 813 ns after
    that piece on seeds 407, 408 and 409 (tb_latency_idle_split/four, a listed
    miss in the CI set). It waits behind the 256-byte completion, a frame of
    0.62 µs, on the upstream link. The same read from 0x48C with a 12-byte
    last piece now meets 800 ns, at 768, 755 and 782 ns on those seeds
    (tb_latency_idle_split), where it took 805 to 822 ns before six core
    cycles came off the completion path. A 4-byte piece lands 53 ns sooner and
    needs about two more cycles. Three further cuts reached 790 ns on seed 408
    but were not landed: the transmitter's copy of the beat stored last moved
    tb_rate_short below 3.0 Gb/s (known issue 35) and left seeds 407 and 409
    at 819 and 813 ns, the arbiter without its head register makes a path from
    the merges across the arbiter into the link layer that no out-of-context
    run times, and the tracker's early view of a commit has hazards that the
    tracker model covers only in part. runs/2026-12-25-latency-cuts records
    each attempt and its figures.
26. The hunt deadline now runs until a frame with a good CRC, so the mutual
    hunt of the specification's Hunt deadline table (both receivers hunting
    after two faults) takes 7.93 of the 8 µs downstream, 0.07 µs to spare
    against 0.32 before. A frame cut as the link stops, with its whole resync
    run, takes at most 4.70 µs downstream against the link layer's 5 µs drain
    limit.
27. Upstream, a lane stuck at one lets about one control frame in 256 pass its
    CRC, which stops the hunt deadline. No bound of the requirements covers
    the upstream receive, and the two-lane links are not affected.
28. The lost-link bound for a lane stuck at one relies on the far end's rule
    that it sends only hunt rounds from its first entry into hunt until its
    receiver takes a good CRC (the specification, Retraining). An endpoint
    controller that keeps sending long frames instead can retrain up to
    3.41 µs later, about 13.7 µs after the failure, still within the 20 µs of
    the requirement. The bridge's own TS after its deadline can still wait
    behind a frame in progress.
29. Main's VERSION register still reads 0x0001_0001, the value of release 1.1,
    because no release has been cut from the fixes.
30. A disable always takes the port's link down and back up through
    training, however short it is, and a posted write that leaves the port's
    queue in the two cycles before decode sees the disable is dropped by the
    link layer with its credit returned but without a count in DROP_POSTED
    (doc/interface.rst, Where requests meet, covers it as a write to a port
    going down). A write behind an enabling CONTROL write in the same frame is
    always dropped and counted, because the link is still training then.
31. Some of the new checks reach their fault only in part. tb_stuck_lane_one
    runs the seeds on which the receive direction failed before its fix; most
    other seeds met the bound there with loss reason 2. The race of a late
    piece with a port flush falls in one cycle and is reached only by the unit
    case late_piece of `make cpl-test`. The core-reset register cases cannot
    show mixed bits in simulation and check that the bus holds instead. The
    link model leaves out the far end's hunt rounds, and its new deadline
    branch is reached only by its planted sender. The tracker model leaves out
    a piece in flight across a port flush.
32. The far-end model used by the testbench does not count R words inside a
    frame, so tb_upstream_loss_in_frame decodes the bridge's pins itself, and
    the model can still start its own TS right after a frame cut by a NAK.
33. tb_cap_coupling fails its check that the three requesters read at least
    their table-at-reset rate while two reads of a fourth are parked: 2.798
    against 2.843 Gb/s on its seed 222 (runs/2026-12-25-latency-cuts), where
    the run before the latency cuts gave 2.909 against 2.779. Run by hand on
    seeds 223 to 225 it fails on all three, by 0.4 to 1.4% on reads or writes,
    and on seed 223 also on edaf216, before any change of this round. Over its
    300 µs window the two figures move by more than the difference that the
    check asks about, so the check does not decide the caps document's claim.
    It stays a listed miss until a longer window is run.
34. The reference model accepts a request delivered to an endpoint that it
    expects to be answered with CA. A late I/O write shows only as a data
    mismatch and a late read not at all, so the defect of design review row 38
    was caught by the case's own check (tb_disable_np_inband) and not by the
    scoreboard.
35. The CI's rate case tb_rate_short compares the completions of a 60 µs
    window with 3.000 Gb/s. The completion data held in the bridge at the
    window's end moves that figure by up to 0.2 Gb/s, and a change that leaves
    the steady rate the same (measured rate plus in-flight change 3.072 Gb/s
    in every run) can move it across the bound.
36. Changes of the hold mask wait only while an error output of a port holds a
    completion or a port sweeps. When that ends, the transmit link layer can
    still hold error completions of the sweep, up to about 60 at the end of
    the longest sweep, and a control frame with a changed mask can go ahead of
    each of their frames that has not started, up to three of 17.8 ns. Two fit
    in the sweep's 0.05 µs to spare. Three take 13 ns more than it leaves once
    the 0.01 µs of transmit latency is counted, which comes from the 1.00 µs
    kept in hand of the specification's Time for the sweep, so the 20 µs bound
    still holds. These figures are derived in the caps document (Sweep and
    limit clamp); no case of the test set checks the order of control frames
    and error completions.
