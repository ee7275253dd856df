# flufftail-geo print-registration image

FPGA image of the print-registration board: an LFE5U-85F (grade 8, CABGA381)
with two LVDS cameras, two 32-bit SDR SDRAM channels, eight warp-correlation
engines with a search scheduler, gigabit Ethernet with a UDP host protocol and
a QSPI golden/upgrade flash.

## Test command

CI runs `.ci/run`, which installs what it needs and then runs:

    $ make test

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, formats, interfaces, plans, budgets, design review |
| rtl/ | SystemVerilog sources (rtl/files.f lists the synthesized ones) |
| sim/ | simulation models (ECP5 primitives, camera, SDRAM, RGMII host) |
| model/ | bit-exact Python model, synthetic sheets, Murphi models |
| constraints/ | pin and bank plan (LPF) |
| flow/ | synthesis, place and route and stage scripts |
| tests/ | unit and top-level testbenches, test cases |
| runs/ | run records with report excerpts |
