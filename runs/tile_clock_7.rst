Tile shift stage without hold checks from the functional inputs
===============================================================

``make cts-tile`` after the shift SDC change of this record's commit: only the shift stage ran
again, on the functional stage of run tile_clock_6. Figures at placement parasitics, so
estimates.

Diagnosis. The 10,379 hold buffers of run tile_clock_6 were sorted by the endpoint that each
buffer chain reaches (an odb walk over ``clock.odb`` through buffers; not kept):

==========================================================  ========
endpoint                                                    buffers
==========================================================  ========
link flops' D pins, ``rx_data_out_reg`` (512 bits)          7,067
``write_word_reg`` SI pins in the banks (scan chain)        1,665
link flops' ``rx_valid`` and ``rx_last`` D pins             221
``bus_wdata_reg`` D                                         96
SRAM address pins                                           95
partition ``scan_in`` pins                                  83
the rest (under 80 each)                                    1,152
==========================================================  ========

In shift the SDC referred the functional inputs to the mean arrival of scan_clk over every top
register (433 ps at SS), with a minimum of 0, while the link flops' clock comes about 100 ps later
through the port clock muxes and the delay chains that match them to the core tree in func. So
every rx bit took hold delay in shift beyond what func had given it. With scan_en at 1 every
scan flop takes SI, so no functional input's value is stored in shift and those checks guard
nothing. The shift SDC now sets ``set_false_path -hold -from`` the functional inputs, with that
reason. The shift simulation gives every functional input a new random value each cycle, and its
selftest gained a netlist in which ``rx_data[0]`` drives a chain flop's SI: that case fails
(``FAIL chain 0: 23 of 41 bits wrong``), the good netlist passes.

=======================================  ===================  ===================
figure, shift, after repair              tile_clock_6         this run
=======================================  ===================  ===================
hold buffers added by the shift repair   about 4,700          533
hold buffers, both modes                 10,379               6,180
share of the top's cell area             11.29% of 6,700.9    7.05% of 6,394.8
hold WNS, FF                             +10.0 ps             +10.0 ps
setup WNS, SS                            --                   +337.3 ps
=======================================  ===================  ===================

The top's hold buffers are now under the 10% limit at this stage (func 6.50%, run tile_clock_6).
The own area report on the routed tile has not run yet.

Asynchronous functional inputs in shift
---------------------------------------

``signoff run signoff/sms_tile.toml --early`` on the synthesized tile then failed (CI's
``early-tile`` step, on a clean clone of commit db4f072)::

  FAIL  constrained  11 of 12 items passed, 62 s
          fail port_hold: 578 ports are timed against a clock for setup, with hold cut (give an
          asynchronous one a set_max_delay): cfg_addr[0], cfg_addr[10], ...

Sign-off keeps the hold check of every clocked port. Since no register stores a functional input
in shift, the shift SDC now times those inputs as asynchronous ones: no input delay on scan_clk,
``set_max_delay -ignore_clock_latency 6000`` (the scan period less the scan ports' 4.0 ns) and
``set_false_path -hold``. The sign-off configuration no longer gives them a shift budget; the
functional outputs keep theirs. The early run then passes ``constrained`` (19 of 19 items) and
``sdc`` (30 of 30). The shift stage run again with the new SDC on the same functional-stage
database wrote a database byte for byte equal to this run's (setup +337.3 ps, hold +10.0 ps,
6,180 hold buffers), so the later stages stand.

``signoff run signoff/sms_tile.toml --early build/sms_tile/clock.odb`` on this run's database, with
the asynchronous functional inputs of shift, passed every check that an early run makes (lock,
placement with 53,187 of 53,187 cells on a tapped row, exceptions, constrained 19 of 19, sdc 30
of 30; ``SIGNOFF PARTIAL``, since an early run leaves the rest out).
