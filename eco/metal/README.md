# Metal-only ECO: routing

This stage routes a change of function that was made with metal alone. Its input is the database of the logic edit, in which spare gates and tie cells were rewired in place: some nets have gained pins of spare gates, some have lost a pin, and a few new nets join spare gates. It routes those changes on M1 to M4 and their vias, and leaves every other wire, all of M5 to M9, the cells and the fill exactly as they are in the start database. A stepping built from its output then needs new masks only for the layers that the branches touch (see the design review, spare-cell base and metal stepping review, S3).

## Inputs and outputs

The script runs in the layout tool like a flow stage, with the flow's own variables (`PLATFORM_DIR`, `BUILD_DIR`, `NETLIST`, `SDC_FILE`, `THREADS`) as the top-level makefile exports them, and these:

| Variable | Content |
|---|---|
| `METAL_START_DEF` | DEF of the start database, the base's final layout |
| `METAL_EDITED_DB` | database of the logic edit |
| `METAL_CHANGED_NETS` | changed nets, one a line, with `new` after the name of a new net |
| `METAL_OUT_DIR` | folder for the results |

The stage writes `2_route.odb` and `2_route.def`, the router's reports `2_route_drc.rpt` (routing) and `2_route_check_drc.rpt` (whole layout), `2_route_antenna.rpt`, and `2_route_wires.rpt` from the wire comparison. The GDS is made from `2_route.def` by `flow/6_2_gds.py`, as for every stage. The stage stops with an error if a stub to be cut reaches a held layer or ends on no departed pin, if the router leaves a violation, if the whole layout has a rule violation, an open or an antenna violation, or if the wire comparison fails.

## Method

Before the route, a net that lost a pin loses the stub that led to it. `stubs.tcl` takes the net's wire as a graph of wires, vias and patches and cuts it back from each dead end to the wire that joins the pins the net still has. Every dead end must lie on a pin that the net left, and a stub that reaches a held layer stops the stage, since it would have to stay. The cut cannot be left to the router: it does not route a net of under two pins, so a net that lost its only load keeps its whole wire as fixed metal, and a via of it sitting on the departed pin shuts out the pin's new net (DRT-0073, no access point).

The router then keeps the sound wires of a net and routes only what is missing. A net with a new pin gets a branch from that pin to the nearest point of its own wiring or pins. The changed nets are therefore routed as ordinary nets with their wires in place, and no scratch net or DEF splicing is needed.

Everything else is held for the route. Each other routed net is made special, with its wire's shapes copied as special wires, and its own wire is detached from it and attached again after routing. The held nets come back as the same wire objects, so their DEF statements are equal word for word. This is done in one session from the edited database, which took under 4 s for 57,000 nets and 960,000 shapes on this router.

The top routing layer stays at the base's M7. A net with wire above the top routing layer, or above the layers that `set_net_routing` gives it, is routed anew, and that is exactly the loss of M5 to M7 segments that the review warns of. Instead, the free space of the held layers (V4 up to M7) is covered with obstructions that keep one pitch away from every signal shape there. An obstruction over a held wire would count as a short, and the router would spend its passes on it. The obstructions are removed before the checks.

V4 is held as well, although release 4.1's frozen layers start at M5. Setting `held_from` to M5 in the script lets a branch land on a held M5 wire of its own net, at the cost of the V4 mask.

`wire_diff.py` compares the routed DEF with the start DEF. Cells, fill, ports, rows, tracks, blockages and supply nets must be equal, and every net that the list leaves out must have the same pins and the same wires, patches and vias. A listed net may gain wiring only where it gained a pin and lose it only where it lost one. A wire that a branch splits counts as kept, and a patch that the router drops on an open layer is reported. New and removed wiring must lie on M1 to M4 and V1 to V3. `scripts/gds_layer_diff.py` then lists the GDS layers that differ from the base, which is the mask list of the hand-off notes.

## Trial on release 1.0

The stage was tried on a copy of release 1.0's routed layout. `trial/base.tcl` places a small spare group in a gap of row `ROW_947` near the control port registers (a `NAND2x1`, two `INVx1` and a `TIELO` that holds every spare input) and routes it, which gives the start database. `trial/edit.tcl` then stands in for the logic edit. In trial a, the NAND2's inputs move to `cfg_addr[0]`, whose wire runs on M5 from its pin, and to `net3692`, which has 42 loads and wires up to M7, and its output drives the first inverter through the new net `eco_spare_n0`. Trial b also takes the second inverter's input to `_011433_`, a net with M5 and M6 wiring about 16 um away.

| Result | Trial a | Trial b |
|---|---|---|
| changed nets (new) | 4 (1) | 5 (1) |
| held nets equal word for word | 57,521 of 57,521 | 57,520 of 57,520 |
| `cfg_addr[0]`: wires and vias kept, on M5 and V4, new | 8, 2, 9 | 8, 2, 8 |
| `net3692`: kept, on V4 to M7, new | 277, 42, 9 | 277, 42, 8 |
| `_011433_`: kept (one split), on V4 to M6, new, M2 patches dropped | | 31, 9, 13, 1 |
| new wire on M2, M3, M4 (um) | 1.6, 1.9, 1.8 | 1.8, 17.2, 3.9 |
| new vias V1, V2, V3 | 4, 4, 2 | 5, 6, 6 |
| tie stubs removed (wires, vias, patches) | 13 | 16 |
| new wiring on V4 to M9 | none | none |
| router violations, routing and whole layout | 0, 0 | 0, 0 |
| opens, antenna violations | 0, 0 | 0, 0 |
| GDS layers that differ from the base | M2, V1, V2, M3, V3, M4 | M2, V1, V2, M3, V3, M4 |
| stage time on 4 threads | 33 s | 38 s |

Of the stage's time, holding and obstructing take 3 to 5 s, detailed routing 8 to 11 s, the whole-layout checks 3 s and the wire comparison 13 to 18 s. The GDS takes about 20 s and the layer comparison 40 to 60 s. The kit's DRC deck, run on a 14 by 21 um window around the changes, gave the same 2,028 items for the base and both trials, so the branches added none. Release 1.0 passes sign-off's DRC, and these items come from cutting the window. Sign-off itself was not run on the trials.

Both trials were routed again once the stage cut stubs before the route, and gave the table's figures. The tie stubs are now cut by the stage rather than trimmed by the router.

The checks were seen to fail. Without the obstructions, trial b's branch ran 15 um on M5 through two new V4 vias, and the wire comparison failed on them. With `set_net_routing -layers M2-M4` on the changed nets, `net3692` was routed anew on M2 to M4, and the comparison failed on its lost M5 to M7 wires while the layer comparison listed V4 to M7 among the layers that differ. Trial b's database routed with trial a's list failed on the open of the unlisted net and on its changed pins. The layer comparison stops with exit code 2 on a missing or unreadable file and on a different top cell.

## What did not work

- Lowering the top routing layer to M4, and `set_net_routing -layers M2-M4` on the changed nets, both reroute a changed net with upper wiring from scratch.
- Global-routing capacity adjustments of 1.0 on M5 to M7 did not keep the detailed router off them (the same 15 um M5 wire as without them).
- Holding a changed net's own old wires as special wires of that net, so that the router would add only a branch, stops the router: it finds no access point to the pins under those wires (DRT-0073).
- Obstructions that covered the held layers but for the changed nets' own shapes made the router count 61,103 shorts against the held wires, and it spent its passes on them. Keeping a pitch from every signal shape cured that.
- Leaving the stubs to the router. On release 4.0's base, the D pin of the bit 26 read data register moved from a net that then had only its driver, the inverter `_054453_`. The router left that net alone, its VIA12 stayed on the pin, and the stage stopped on DRT-0073 for the pin. With that net's wire removed and nothing else changed, the route passed.

A changed net whose stub to a departed pin reaches V4 or above would lose held wiring, so the stage stops on it. Such a stub would have to stay, cut back to M4, which this stage does not do. The stub cut was seen to fail on a dead end with no departed pin under it and on a stub with M3 taken as held.

## Running the trial

With the flow's variables set as above and `BUILD_DIR=build/metal_dev`, and release 1.0's `7_eco.odb` copied there, the layout tool runs `trial/base.tcl`, then `trial/edit.tcl` with `METAL_TRIAL` set to `a` or `b`, then `2_route.tcl` with `METAL_START_DEF=build/metal_dev/base.def`, `METAL_EDITED_DB=build/metal_dev/edited_a.odb`, `METAL_CHANGED_NETS=build/metal_dev/changed_nets_a.txt` and `METAL_OUT_DIR=build/metal_dev/trial_a`. The layers that differ are listed by

    klayout -zz -r flow/6_2_gds.py -rd def_file=build/metal_dev/trial_a/2_route.def \
      -rd gds_file=build/metal_dev/trial_a/2_route.gds -rd platform_dir=$PLATFORM_DIR
    $PYTHON_EXE scripts/gds_layer_diff.py build/metal_dev/base.gds build/metal_dev/trial_a/2_route.gds
