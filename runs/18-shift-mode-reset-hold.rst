18 Hold in shift mode on rst_n
==============================

Sign-off of run 14 found one hold miss, in shift mode only::

    hold/shift/SS   -12.9 ps   rst_n -> u_core_reset_sync.reset_stage1
    hold/shift/TT   -14.9 ps
    hold/shift/FF   -18.4 ps

rst_n is asynchronous in functional mode, where the constraints bound its delay to one
period and put a false path on its hold. Shift mode times it as a port like any other,
with an input delay of 0 from the mean clock arrival, and reset_stage1 is clocked about
40 ps after the mean. The flow timed and repaired the functional mode only, so hold
repair never saw the path.

Fix
---

The flow's constraints (flow/flow.sdc) take the hold false paths of rst_n and
mgmt_rst_n off again with unset_path_exceptions, so that every repair step times the
hold of both reset inputs as shift mode does. A session on the run 13 database with
those constraints reported the miss that repair now sees::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset_sync.reset_stage1
    Corner: FF     -15.4   slack (VIOLATED)

OpenROAD's define_scene with -mode was tried first, to time both modes in one session.
On the run 13 database it gave no path at all in the functional scenes and a setup
slack of -7,776 ps in shift mode, so it is not used. Each stage from the clock tree on
now also gets reports of both modes at SS, TT and FF (flow/mode_reports.tcl), each mode
in a session of its own beside the flow, with shift mode read with scan_en free, as in
the layout checks.

Result
------

Hold repair at the tree and at global route, and the routed ECO (which now holds every
register input to 5 ps at FF), saw the path. Sign-off of run 16, worst hold slack in
ps:

============== ========= ========= =========
Mode, run      SS        TT        FF
============== ========= ========= =========
shift, run 14  -12.9     -14.9     -18.4
shift, run 16  +19.4     +13.7     +3.4
func, run 16   +19.4     +13.7     +3.4
============== ========= ========= =========

The slack check passed all 36 items of both modes at SS, TT and FF.
