=====================================
mutants-02: second pass on survivors
=====================================

We ran the sign-off mutant check again on the sources at commit 918c61d (RTL unchanged
since mutants-01), with the same draw and no module excluded:
``signoff run signoff/soissons_dla.toml --only mutants -j 4``. Before any bench change it
caught 22 of the 30 mutants drawn over all modules (bar 26) and 15 of the 20 in control
logic (bar 14). The draw differs from the one in mutants-01 in a few places, so the
survivors below are this draw's.

Three survivors could be shown at the ports and got a directed check. The bench files
changed are ``tb/soissons_dla_tb.sv`` and ``tb/unipro_peer.sv``.

.. list-table::
   :header-rows: 1

   * - survivor
     - check added
     - run
   * - TAP reset synchronizer bypass stuck (``rtl/reset_sync.sv`` in ``u_tap_rst_sync``), seen only in test mode
     - each reset pulsed alone with ``test_mode`` high, IDCODE read right after the TAP reset, ring and link traffic after the others
     - ``resets``
   * - power-mode relay of host indications takes the held mode in every state (``rtl/dl_pms.sv``, direction host to emulator)
     - three quick indications on the host side must give two requests on the emulator side, the first and the last mode, as already checked the other way
     - ``power_mode``
   * - receiver end-of-frame flag inverted in the overflow verdict (``check_end_is_new`` in ``u_emu_rx``)
     - a frame beyond the credit on the emulator side, replayed 15 times with fillers in front so that it starts in every lane; ``EMU_RX_OVERFLOWS`` must count all 16
     - ``credits``

The mutant's failing lines, from the runs of the second check:

.. code-block:: text

   resets:     ERROR tap: tdo_en low during a shift
   power_mode: ERROR bench: requests 00000023 00000023 on the EMU side, expected 21 23
   credits:    ERROR bench: EMU_RX_OVERFLOWS reads 8 after 16 frames beyond the credit

After these checks the same command gives the counts below (``mutants.csv`` of the second
check). Every run passes with no mutant, and bench and coverage pass with the frame rate
and acknowledgment latency figures unchanged (36.97 cycles, 6 cycles).

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before
     - after
   * - all modules
     - 26 of 30
     - 22
     - 23
   * - control logic
     - 14 of 20
     - 15
     - 17

Survivors left
==============

None of the survivors below changes a port in a run the specification allows. For the clock
enables we also forced each root enable high in a copy of the RTL and compared every
register of ``u_host_tx`` and ``u_emu_rx`` with the unchanged design in every run but
``mbist``. Only registers guarded by a valid bit differed (FIFO heads while empty, the receiver's
skid address), and only while their valid bit was low.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run can show it
   * - ``u_host_tx`` enable term ``peer_ack_valid`` stuck at 1, and the framer's ``busy`` stuck at 1
     - both hold the transmitter's root clock on. Every register behind that gate has its own load condition or already holds its next value while the gate is shut, so the extra edges cost power only
   * - ``u_emu_rx`` enable term ``data_state != DATA_IDLE`` stuck at 1 (all), and ``|afc_held`` inverted (control)
     - the same for the receiver. ``afc_held`` is never set without ``afc_valid`` in the same cycle, so the inverted term leaves the gate open at all times
   * - ``old_flush`` stuck at 0 in ``write_new`` of ``u_emu_rx``
     - lets the last partial word of an overflowed frame be written when the free space has grown meanwhile. The word lands in a free slot behind the committed pointer and is rewritten or never read before a frame is committed there
   * - boundary store write enable stuck at 1 in ``u_fb_e2h_tc1``
     - rewrites the entry of the last written slot with the same value. After a core reset it restores that slot's old entry, but every slot of a frame is written again before the frame is committed
   * - request synchronizer first flop without reset in ``u_ring.u_regfile``
     - the ring side clears its toggle within three ring cycles of a core reset, well inside the 160 ns minimum, so the first flop holds 0 at release either way
   * - bit 27 of the MBIST compare in ``u_fb_h2e_tc1.u_bist_lo`` stuck at 0
     - needs read data that differ from the expected bit. The TAP offers only IDCODE, MBIST_CTRL, MBIST_STATUS and BYPASS, every March C- run starts by writing the whole macro, and the functional pins are ignored while BIST owns the macro, so a fault-free macro never mismatches
   * - port B capture enable stuck at 1 in ``u_fb_h2e_tc1.u_bist_hi`` (control)
     - the capture register then reloads from a DOUT that does not change without a read. The transmitter takes the word only in the cycle after the read, and the compare only when its check flag arrives
   * - MBIST port register set to 1 when a run is aborted (control)
     - the next start loads port 0 in its first cycle. The stale 1 reaches the wrappers for one cycle with no read or write issued

The check stays open at 23 of 30. The three root enables are for the idle and partial-load
power figures to judge, and the MBIST compare for the BIST run on the final netlist, which
alone could see a faulty macro.
