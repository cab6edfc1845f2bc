========================================================
Run 7: the frozen RTL through the current flow, stopped
========================================================

Run 4's stages up to detailed route were made before the pad port budgets were
referenced to the clock at each pin (ports.sdc and shift.sdc), so ``make`` from the
current tree no longer rebuilds run 4's database. Run 7 rebuilt it from the same
synthesized netlist (identical synthesis stamp) with the current constraints, on 6
threads beside run 6's ECO. It found two faults in the flow and was stopped in detailed
routing, to give its cores to run 6.

Global route crashed in its first setup repair round::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
     7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float)

Buffer removal merges two nets while the incremental global router holds them.
Setup repair in ``global_route.tcl`` and ``eco.tcl`` now runs with
``-skip_buffer_removal``. The route stage then stopped at its first ``read_spef``: with
both corners loaded the router's estimate is written as one file a corner
(``route_hold_slow.spef``, ``route_hold_fast.spef``). ``route.tcl`` now reads either form.

================================== ===================== =====================
Figure                             run 4                 run 7
================================== ===================== =====================
placement, utilization             52.6%                 52.6%
global route overflow              0                     0
global route, flow setup WNS       -0.40 ns              -1.11 ns
global route, flow setup TNS       -22.2 ns              -751.7 ns
================================== ===================== =====================

Every path behind run 7's global-route figure starts at scan_en. The flow times scan_en
at the functional period from the mean clock arrival, a setting of its own so that the
enable gets a buffer tree. With the shift budgets now counted from the clock at the pin,
the clock-tree stage repaired scan_en's hold in shift mode inside that tree, and the
added delay shows up against the functional bound. Sign-off holds scan_en at 0 in func
and bist, so these paths are not sign-off paths. In the ECO (run 6) the same hold was
fixed by delay cells at the pad, ahead of the tree, which costs nothing here. The next
rebuild should put that chain in the clock-tree stage, or relax the flow's own scan_en
bound.
