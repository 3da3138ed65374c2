io-1: drivers of the io pass-through nets
=========================================

The io pass-through bus has 592 nets between the west and east edges and the io registers in the corridor between the return and write-data rows.
In signoff-2 repair cut them with repeaters wherever their Steiner trees ran, and its global route overflowed 4,972 times over the SRAMs beside the corridor (runs/signoff-2).
Two ways of buffering them were tried on the global placement of signoff-2 (9de33ad, ``3_3_place_gp.odb``) at 4 and 6 threads.
Each trial removed the placement's own buffers on these nets (866), buffered them by script, ran repair_design with the flow's margins and a maximum wire length of 800 um, legalized, and ran the flow's global route, without a clock tree and at the slow corner only.

=============================  =========  ==============  ==========================
buffering                      repeaters  overflow        worst io slew at the loads
=============================  =========  ==============  ==========================
sg13g2_buf_8 every 600 um      1,384      16,677          not read
one sg13g2_buf_16 per net      296        0               1.33 ns
=============================  =========  ==============  ==========================

With repeaters in the corridor, 16,487 of the overflows lay on gcells without capacity over the write-data and return rows, most of them vertical.
Each net had to come down to its repeaters in the corridor, whose tracks hold about a third of the bus, and the rest were pushed across the macros.
Without repeaters between the ends, the nets run over the SRAM rows on Metal5 at the height of their pins and change layer in the gaps between the macros.

The flow now drives each input net with a sg13g2_buf_16 as the port buffer and each output net with a sg13g2_buf_16 beside its register (``flow/io_buffers.tcl``, at the end of global placement).
These drivers and their long nets are dont_touch, so later repair leaves them alone.
At the slow corner a 2.7 mm net driven so reaches its load with a slew of up to 1.11 ns, within the kit's 2.5 ns but above the flow's own 0.75 ns, which these nets do not need, since the io paths had +4.49 ns of slack in the trial.
The 1.33 ns in the table was on a register's own output net, which also feeds the next scan flop and was held too in the trial. That net is left to repair since 5ae27b2.

Not run: the trials had no clock tree, no hold repair and no detailed route. The routed figures are in the records of the sign-off runs that followed.
