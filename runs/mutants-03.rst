=========================================
mutants-03: survivors against bench rules
=========================================

We ran the sign-off mutant check again on the sources at commit 96e8204, with the bench of
mutants-02 and the same draw: ``signoff run signoff/soissons_dla.toml --only mutants -j 4``
(signoff 1.6d, 529 s). It caught 23 of the 30 mutants drawn over all modules (bar 26) and 17
of the 20 in control logic (bar 14). The survivors are the same seven, plus the three in
control logic that mutants-02 lists.

This round looked at two checks that would see inside the block. One was an assertion that
the root clock gate of ``u_host_tx`` and ``u_emu_rx`` is closed within a stated number of
cycles once the unit has nothing to do. The other was a bit forced on the read data of one
macro during BIST, with the TAP status expected to flag that macro alone. Neither can go
into the bench. Sign-off's function checks take a bench that never reaches inside
``dut``, and the same bench is run on the synthesized and the final netlist, which hold one
flat module. There is no ``u_host_tx.clk_en`` in ``1_synth.v``, and the macro is the escaped
instance ``\u_fb_h2e_tc1.u_lo`` of that module, so a hierarchical reference that elaborates
on the RTL fails on both netlists and stops every gate-level run. The clock gating
requirement is checked by the idle and partial-load power figures on the final netlist
(power-01), which the mutant check doesn't run.

For the other survivors we looked for an effect at the ports in a run that the
specification allows, and found none. The bench is unchanged.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port-level check catches it
   * - ``u_host_tx`` enable term ``peer_ack_valid`` stuck at 1, and the framer's ``busy`` stuck at 1 (both in the full draw)
     - the root gate stays open. In mutants-02 the registers behind it, with the gate forced open, differed from the unchanged design only while their valid bit was low, so the only change is power
   * - ``u_emu_rx`` enable term ``data_state != DATA_IDLE`` stuck at 1 (full draw), and ``|afc_held`` inverted (control)
     - the same for the receiver
   * - ``old_flush`` stuck at 0 in the logic of ``u_emu_rx.write_new`` only
     - the last partial word of an overflowed frame is written, not dropped, when the free space has grown past it. The word lands in a free slot, and every frame committed there later writes every word it will be read from. With the mutant applied by hand and a monitor on the write, the case does not come up in any of the 12 runs
   * - boundary store write enable stuck at 1 in ``u_fb_e2h_tc1``
     - after a core reset the last written slot gets its old entry back. The interface specification (Resets) says buffer contents are lost, and each slot of a frame gets its entry again before that frame is committed, so a content check after overflow and reset sees nothing
   * - request synchronizer first flop without reset in ``u_ring.u_regfile``
     - the ring side clears its request toggle by the third ``ring_clk`` edge after the core reset asserts, at any phase. The flop then takes 0 within one core cycle, about 129 ns at worst, before the 160 ns minimum. A longer reset gives more time for that. In ``test_mode`` the ring side takes the reset pin directly and clears at its first edge
   * - bit 27 of the BIST compare in ``u_fb_h2e_tc1.u_bist_lo`` stuck at 0
     - the BIST data is a solid pattern, so only a one-bit fault in the macro makes bit 27 differ alone. The bench cannot plant one, as explained above
   * - port B capture enable stuck at 1 in ``u_fb_h2e_tc1.u_bist_hi`` (control)
     - the capture register reloads from a DOUT that has not changed
   * - MBIST port register set to 1 on an abort (control)
     - the next start loads port 0 in its first cycle, with no read or write issued

As a last try we ran the ``random`` run with seeds 1 to 60 on the mutated bench that the
check had built (``mutants/bench0/obj/bench +test=random +seed=N +signoff_mutant=M``), for
each of the seven survivors of the full draw (420 runs). Every run passed.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before
     - after
   * - all modules
     - 26 of 30
     - 23
     - 23
   * - control logic
     - 14 of 20
     - 17
     - 17

With no mutant, ``signoff run signoff/soissons_dla.toml --only bench,coverage -j 4`` passes
(17 of 17 bench items, coverage 3 of 3). The figures are unchanged at 36.97 cycles per frame
and 6 cycles of acknowledgment latency. The full draw stays open at 23 of 30. Gate-level
simulation was not run in this round.
