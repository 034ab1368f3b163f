.. ============================================================================
.. fourth_pass.rst - partition ECO in the chain, top floorplan and output queue
.. ============================================================================

=============================================================
Fourth pass: partition ECO, SRAM pairs and the output queue
=============================================================

.. sectnum::

The fourth pass took the partition's ECO database of trial E3 into the flow's chain and signed the partition off
again, changed the top's output register into a queue (OW-18) and turned the top's alignment SRAM pairs back to
back (OW-21), and ran the top again from synthesis on the new partition views. Figures are flow figures unless a
sign-off run is named.

Partition: ECO in the chain and sign-off S4
===========================================

With ``FINAL_AFTER_ECO`` naming the partition, fill, extraction, the timing views and the GDS read
``5_3_eco.odb``. The ECO stage's inputs (the routed database of run R3, ``eco.tcl``, ``eco.mk`` and the level's
settings) were those of trial E3 byte for byte, so its database was taken into the build folder with its stamp
instead of routing it again. The sign-off run S4 (``signoff run signoff/nfhd_part.toml -j 4 --record``) ended::

    PASS  electrical   13 of 13 items passed, 1241 s
    PASS  slack        36 of 36 items passed, 1247 s
    PASS  clocks       10 of 10 items passed, 1509 s
    PASS  ir           2 of 2 items passed, 1493 s
    OPEN  mutants      1 of 2 items passed, 2278 s
    SIGNOFF OPEN nfhd_part (not signed off): 27 passed; open: mutants; ...

=========================================  ============================  ============================
Figure                                     Run S3                        Run S4
=========================================  ============================  ============================
Setup WNS, func (SS / TT / FF)             +32.3 / +102.1 / +136.3 ps    +34.3 / +102.2 / +136.2 ps
Hold WNS, both modes (SS / TT / FF)        +21.8 / +11.1 / +6.0 ps       +21.9 / +11.1 / +5.9 ps
Max slew at FF (limit 320 ps)              325.1 ps, 10 pins (fail)      271.5 ps
Clock-pin slew at TT                       42.4 ps                       42.4 ps
Port register skew at SS                   21.2 ps                       21.1 ps (limit 44.45)
IR drop, VDD and VSS                       0.40% and 0.41%               0.40% and 0.41%
Power at TT, workload                      61.2 mW                       61.2 mW
Wire length                                283,871 um                    283,795 um
=========================================  ============================  ============================

The only open item is the mutant draw (23 of 30 against 85%), whose seven survivors no stimulus reaches
(``signoff/pending``). The partition's pin order and outline are unchanged.
