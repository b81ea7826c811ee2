Extracted wire resistance and capacitance against the flow's estimate
=====================================================================

The routed tile of run tile_route_6 read its worst setup paths about 150 ps worse after
extraction than at global route (-164.7 ps against -12.1 ps), on long write-data and read-data
wires across the strip. One possible cause is that the platform's per-layer figures, which
``estimate_parasitics -global_routing`` uses, understate what the extractor (OpenRCX with the
platform's rules) finds. The tile's databases were lost with its build folder, so this run
checked the figures on the routed partition of run port_route_3 instead.

A short Python script, kept in a scratch folder and not part of the flow, read the routed length
of each signal net on each layer and its number of vias from ``final.def``, and each net's total
capacitance and resistance from ``final.spef``, and fitted both against the lengths by least
squares. Clock nets and nets under 10 um were left out, which left 3,791 nets:

=======  ==============  ====================  ====================  ==================
layer    length fitted   extracted C           platform C            extracted R
                         (fF/um)               (fF/um)               / platform R
                                                                     (ohm/um)
=======  ==============  ====================  ====================  ==================
M2       11,145 um       0.118                 0.185                 30.8 / 46.2
M3       35,462 um       0.130                 0.154                 31.4 / 36.3
M4       37,343 um       0.164                 0.189                 17.9 / 20.3
M5       36,047 um       0.159                 0.172                 18.3 / 19.3
M6       4,718 um        0.165                 0.176                 11.2 / 11.9
via      140,673         0.009 fF              --                    17.5 ohm
=======  ==============  ====================  ====================  ==================

The fitted resistances match the extraction rules' own tables (M4 18.0, M5 19.0, M6 11.9 ohm/um),
which shows that the fit works. On every layer the extracted figures lie at or below the
platform's estimate, and for the 403 nets over 60 um the SPEF's total capacitance was a median
0.92 of the estimate's wire capacitance alone. So the estimate is not optimistic per unit of
length on M2 to M6 at the partition's density, and scaling the layer figures at the tile's global
route would not be justified by it.

Not checked: M7, which only the tile uses, the denser wiring of the tile's strip, where coupling
may be higher, and detours or layer changes of the detailed route against the global route's
guides. The cause of the tile's 150 ps needs its own global-route and routed databases side by
side, path by path, which the next routed tile provides.
