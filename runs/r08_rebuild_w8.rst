=====================================================================
Run 8: the rebuild with the start-position fix, stopped in routing
=====================================================================

Run 8 took the flow of 3c0234d (the synthesis that keeps a partner in the RTL for every
register) and the outer codec's start-position fix (weakness W8, in the RTL since
c52d40e) from synthesis to detailed route, on 8 threads. The session that ran it ended
during detailed route, 64 minutes into it, in its third optimization pass with 4,760
violations left; no routed database was written.

============================================ ======================
Figure                                       run 8
============================================ ======================
cells after synthesis                        46,422 (46,417 logic)
placement, utilization                       53%
clock tree, flow setup WNS (slow)            0.00 ns
global route, start of repair (slow)         -7.33 ns, TNS -33,728 ns
global route, after four repair rounds       -1.32 ns, TNS -112.5 ns
global route, hold                           -0.98 ns
global route overflow                        0
============================================ ======================

The global-route repair found 10,449 endpoints failing setup at its start, almost all
at scan enable pins, and after four rounds its worst endpoints were SCE pins and SRAM
BIST strobes (``u_srv1.a_macro_mask[27]_reg/SCE``, ``u_fdi1.u_macro/A_BIST_WEN``). Two
causes, both fixed for run 9:

- The flow timed scan_en against the functional period from the mean clock arrival.
  The clock-tree stage repairs shift-mode hold, where scan_en may change at the clock
  edge at its pin, and put delay cells behind its pad; the functional bound then failed
  by up to 7 ns. Sign-off holds scan_en at 0 in func and bist and times it only in
  shift, with a 40 ns window. constraints/flow.sdc now gives the flow that window
  (c52d40e).
- Synthesis merged equal SRAM input registers across wrappers, so that one register
  drove the BIST strobes and address of SRAMs in both strips. Run 6 missed sign-off
  setup by 0.44 ns at 38 such SRAM pins. Synthesis now merges within each wrapper only
  (a989853).

Run 9's first start (c52d40e, with the scan_en window but the cross-wrapper merge) was
stopped in its global-route repair for the second cause: the repair began at 423
failing endpoints (against 10,449) and its rounds went from -0.17 to -0.47 ns, every
worst endpoint an SRAM BIST strobe (``u_fri0.u_macro/A_BIST_MEN``,
``u_srv0.u_macro/A_BIST_WEN``, ``u_fdi0.u_macro/A_BIST_WEN``).
