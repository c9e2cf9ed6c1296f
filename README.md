# Sparrow-RRS

Sparrow-RRS is the randomized row-swap engine of a server DDR5 memory
controller: one flat block per rank that forwards scheduler commands to the
PHY, counts activations per row, and exchanges hot rows with random partner
rows of the same bank, in ASAP7 at 1.0 GHz with 13 SRAM macros.

The design is in its first build. The specification, the interface, the
review table and the first units are in; the top level, the flow and the
sign-off configuration follow. Nothing is signed off.

## Status

| Item | State |
|---|---|
| Specification and interface (doc/) | written |
| Protocol models (model/) | message model checked, pipeline model running |
| RTL units (rtl/) | partly written, top level not yet |
| Testbench (tb/) | written, not yet run on the design |
| Flow (flow/) | constraints and floorplan scripts written, not yet run |
| Sign-off (`signoff`) | not run |
