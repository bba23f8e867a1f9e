Global-route estimates against extraction, run r4
==================================================

After global routing of run r4 the repair reached -2.4 ps of setup slack and
the flow's report gave -14.4 ps at SS. Sign-off, on extracted parasitics, gave
-35.7 ps on 87 endpoints and 82 pins over the 320 ps slew limit, although the
repair had kept a 20% slew margin. We compared the parasitics that the repair
worked on with the extracted ones to find where the gap comes from and which
settings would let the repair see it.

Method
------

``scripts/compare_parasitics.sh`` runs four openroad sessions and then
``scripts/compare_parasitics.py``.

* Estimate: ``5_1_grt.odb`` with the platform's ``setRC.tcl`` and
  ``estimate_parasitics -global_routing``, written out as a SPEF.
* Extraction: ``6_final.odb`` with sign-off's ``SS.spef`` (the kit has one set
  of extraction rules, so the SS, TT and FF files are the same).
* Both read the flow's Liberty (SS or FF NLDM views of LVT, RVT and SLVT, and
  the two SRAM views) and ``constraints/func.sdc`` with the tree marked as
  built and propagated clocks. Parasitics are read after the SDC.
* The sessions on ``6_final.odb`` reproduce sign-off exactly (setup -35.70 ps
  at SS, hold -1.44 ps at FF, the same slews on the 82 pins), so the gaps
  below are estimate against extraction on one netlist.
* Per layer, the extracted total C (ground and coupling) and total R of each
  signal net are fitted by least squares against its routed length per layer,
  taken from ``6_final.def``. Via resistance, at sign-off's values per cut, is
  taken out of R first. Clock and NDR nets are left out of the fit. 66,583 nets
  longer than 2 um enter it.
* On the failing nets we compare slew, net C and R, and the resistance from the
  driver to each sink in the two RC trees.

Per layer
---------

The fit leaves 0.50 fF rms of C (nets of 3.8 fF rms) and 6 ohm rms of R.
Capacitance is in fF/um and resistance in ohm/um. Global-route length is the
router's own length of the same nets.

=====  =========  =======  =======  =====  =======  =======  =====  ============
Layer  Routed um  C est    C ext    Ratio  R est    R ext    Ratio  Routed/guide
=====  =========  =======  =======  =====  =======  =======  =====  ============
M2       183,073  0.1845   0.1877   1.02   46.23    31.51    0.68   0.56
M3       249,108  0.1540   0.1555   1.01   36.33    31.82    0.88   0.82
M4       266,006  0.1894   0.1819   0.96   20.31    18.22    0.90   1.14
M5        36,536  0.1716   0.1424   0.83   19.30    19.05    0.99   0.96
M6        72,541  0.1761   0.1863   1.06   11.86    11.92    1.01   0.99
M7         1,709  0.1470   0.1289   0.88   12.53    12.57    1.00   0.96
=====  =========  =======  =======  =====  =======  =======  =====  ============

* Capacitance per um is within 4% on M2, M3, M4 and M6. M5 and M7 read 17%
  and 12% lower, on little wire (M7 carries 1.7 mm).
* The platform's resistance is 47% high on M2 and 14% high on M3 and M4.
* The global router puts 1.8 times the final M2 length on M2, and 0.88 times
  the final M4 length on M4. In all it routes 979 mm where 809 mm are built.
* Over all these nets the extracted C is 0.89 of the estimate and R 0.87 of
  it. Short nets (2 to 10 um) read 0.82 for both, nets over 100 um 0.98 and
  0.96.
* Clock and NDR nets (1,722) read 0.81 for C and 0.82 for R, so the clock
  latencies at global route are long. On the worst setup path the launch
  clock was 59 ps and the capture clock 47 ps later than after extraction.

The estimate is pessimistic on average, so it does not explain the misses, and
correcting the layer values to extraction would make the repair see less.

Failing nets
------------

The 82 slew pins lie on three nets. Slew is the worst at the net's failing
pins, and path R is the worst resistance from the driver to a sink.

==================================================  =====  ==============  ==============  ============  ============
Net (loads)                                         Stage  Slew ps         C fF (wire)     R sum ohm     Path R ohm
==================================================  =====  ==============  ==============  ============  ============
``u_site_in/net39607`` (95), read-pointer select    est    202 to 234      25.5            10,812        2,807
                                                    ext    321 to 359      22.3            10,196        4,157
``g_rebuild[0].u_lane/net31900`` (117)              est    245 to 252      17.4            8,871         1,496
                                                    ext    321 to 334      13.3            8,195         2,128
``u_rotate`` ``sum_n[3]`` into ``_36384_/A`` (1)    est    412             6.8             1,776         1,741
                                                    ext    389             6.2             1,367         1,367
==================================================  =====  ==============  ==============  ============  ============

* The two high-fanout nets have less total C and R after extraction than in
  the estimate. Their routed trees chain the sinks on M2 and M3, so the
  resistance from the driver to a sink is 1.4 to 1.9 times that of the
  global-route tree. The slew at their loads is 1.31 to 1.59 times the
  estimate.
* The ``u_rotate`` pin was over the limit in the estimate too (412 ps, in the
  flow's own global-route report), and the repair left it. Its path is
  unconstrained (no slack). This miss is not an estimate error: no slew repair
  runs after ``repair_timing`` at global route, and we did not find which step
  made it.
* The worst setup path (``u_site_in/read_pointer[2]`` to
  ``g_reduce[1].u_lane/lever[1][16]``) crosses ``net39607``. Its wire delay
  there is 69.8 ps estimated and 110.9 ps extracted, and the next gate is
  11 ps slower on the slower slew. The clocks give back 12 ps, so slack goes
  from -9.7 ps to -35.7 ps.

Setup endpoints, SS, slack estimated minus extracted:

===========================================  =========  ======  =====
Endpoints                                    Count      Median  Worst
===========================================  =========  ======  =====
Failing, from ``u_site_in/read_pointer[2]``  84         17.8    36.7
Failing, from ``u_regs/access_half``         2          51.6    59.1
Failing, from ``u_rotate/cycle[0]``          1          9.5     9.5
Worst 200 at sign-off                        200        14.3    62.4
===========================================  =========  ======  =====

The largest estimated slack among the failing endpoints is 48.9 ps
(``u_regs/rsp_rdata[4]``).

Hold endpoints, FF, worst 200 at sign-off: the estimate is optimistic by 3.8 ps
at the median, 7.2 ps at the 90th percentile and 20.0 ps at worst, on
``u_store_mom/u_bank_hi/u_macro/ce_in`` (+18.6 ps estimated, -1.4 ps
extracted). There the estimate has the launch clock 42 ps late, the data 13 ps
slow and the SRAM's clock 34 ps late.

Proposed settings
-----------------

* ``SLEW_MARGIN = 40``. The lowest estimated slew on a pin that fails after
  extraction is 201.7 ps, and 1 - 201.7/320 is 37%. At 40% the repair works to
  192 ps.
* ``SETUP_SLACK_MARGIN = 50``. The failing endpoints had up to 48.9 ps of
  estimated slack. Once the slew margin buffers ``net39607``, 84 of the 87
  lose most of their gap, and the lead may try a smaller margin.
* ``HOLD_SLACK_MARGIN = 25`` (now 10). The worst gap at FF was 20.0 ps, and
  ``ce_in`` had 18.6 ps in the estimate.
* ``CAP_MARGIN`` stays as it is. Every failing net had more C in the estimate
  than after extraction.
* No ``set_layer_rc`` change for M2 to M7 before the repair. The measured
  values would be ``set_layer_rc -layer M2 -resistance 3.151E-02
  -capacitance 1.877E-01``, M3 ``3.182E-02`` and ``1.555E-01``, M4
  ``1.822E-02`` and ``1.819E-01``, M5 ``1.905E-02`` and ``1.424E-01``, M6
  ``1.192E-02`` and ``1.863E-01``, and M7 ``1.257E-02`` and ``1.289E-01``
  (kohm/um and fF/um). They would lower the estimate by 11% of C and 13% of
  R. The misses are the other way.

Not checked
-----------

* The cost of the margins is not measured: no run with them has been made, and
  we did not count the nets between 192 and 256 ps of estimated slew.
* The gap on the two ``u_regs/access_half`` endpoints was not traced to a net.
* Why ``repair_design`` at global route left the ``u_rotate`` pin at 412 ps.
* M5 and M7 carry little wire, so their fitted values are less firm.
* Coupling is counted as grounded capacitance, as sign-off times it. No
  crosstalk delay was looked at.
