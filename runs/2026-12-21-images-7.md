# Seventh images, interim, 2026-12-21

Commit 4a3c6cc with the deskew's registered FIFO reads of the working tree (the
edit that f980ce1 later committed), in a clean clone with an empty `build/`:

```
make synth
make -k -j2 build/pnr/p2p-192-s1.bit build/pnr/p2p-192-s3.bit SEEDS="1 3"
make -k -j2 build/pnr/hub-192-s1.bit build/pnr/hub-192-s3.bit SEEDS="1 3"
```

The run was made to see whether the two `proc` fixes hold on seed 1, where both
images of cdb9c61 missed, and on seed 3, which had never finished. Synthesis ran the
abc9 script without `&mfs` and logged no assertion. The hold check was not yet in
the flow.

| Image, seed | proc 100 | prec 90 | mem 125 | link 250 | reg 50 | conv 150 | Result |
|---|---|---|---|---|---|---|---|
| p2p, 1 | 104.4 | **71.2** | 140.6 | 430.1 | 94.5 | 174 to 197 | prec missed |
| p2p, 3 | 107.1 | **84.9** | 141.2 | 452.3 | 92.4 | 172 to 192 | prec missed |
| hub, 1 | 102.6 | 102.0 | 151.6 | 469.5 | 99.1 | 184 to 203 | every clock met |
| hub, 3 | 102.1 | 95.1 | 148.4 | 429.9 | 100.3 | 168 to 195 | every clock met |

`proc` against cdb9c61 (MHz):

| Image, seed | cdb9c61 | interim |
|---|---|---|
| p2p, 1 | 96.8 | 104.4 |
| hub, 1 | 96.9 | 102.6 |

Both `proc` fixes hold. The point-to-point image instead missed `prec` on both seeds,
on the same path:

```
Info:   clk-to-q  0.40  0.40 Source u_prec.step_unit.row_a[1]_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  3.85  4.25 Net u_prec.step_unit.row_a[1]_LUT4_Z_C_LUT4_Z_D (99,59) -> (53,26)
Info:      logic  0.18  4.43 Source u_prec.step_unit.rv[2].cmul.subtract_q_LUT4_Z.F
Info:    routing  4.20  8.63 Net u_prec.step_unit.issue_zero_vector_TRELLIS_FF_DI_Q[1] (53,26) -> (101,69)
Info:      logic  0.18  8.81 Source u_prec.vector_store.read_address_LUT4_Z_7.F
...
Info: 1.65 ns logic, 10.12 ns routing
```

The step unit's row select and the point-to-point vector store's read address are
both decoded from the precoder's two-bit phase counter. Synthesis shared one LUT
between the conjugate select of the third row unit and the address multiplexer, and
the placer put that LUT beside the row unit's multipliers, 50 columns from the
store. The hub has no address multiplexer on the phase and met `prec`.

Fix (commit 493a50a): the step unit counts its own copy of the phase from the same
reset, so its decodes cannot be shared with the store's. The precoder unit testbench
passes unchanged (every weight bit for bit, same cycle counts).

The hub's crossing check failed on one row whose net synthesis had named after the
converter SPI start register (`converter soft reset 3`). The row now matches the
synchronizer by its sink alone, and the check passes on both hub images with it.

Both hub bitstreams were packed; none was packed from the point-to-point images.
Not checked here: hold, and seeds 2 and 4.
