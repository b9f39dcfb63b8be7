================================
Hand-off timing against sign-off
================================

The timer's read-back of B0's first hand-off views gave +14.8 ps of setup at
SS in functional mode, where sign-off gives +27.0 ps, and A0's gave +21.4
against +22.5 ps. Both were timed on the layouts and sign-off runs in the
build folder (``build/signoff/a0`` and ``build/signoff/b0``).

Cause
=====

The worst path was the same in both timings, from ``u_update.u3_found_q`` to
``u_lookup_ctrl.lookup_allowed_q``. Stage by stage the cells, the clock tree
and the derates were the same, but nearly every net carried a little more
load in the read-back, and the data arrived 12.0 ps later. Lines of sign-off's
``setup.rpt`` (ns) and of the read-back (ps)::

  sign-off    9   18.2129    0.0322    0.0238    0.4389 v rebuffer6896/Y (BUFx6f_ASAP7_75t_SL)
  sign-off    8   15.6672    0.0755    0.0700    0.7751 v remap4337/Y (OA211x2_ASAP7_75t_SL)
  sign-off                                       1.2289   data arrival time
  sign-off                                       0.0270   slack (MET)
  read-back   9   19.1762   33.6405   24.3387  443.4147 v rebuffer6896/Y (BUFx6f_ASAP7_75t_SL)
  read-back   8   16.0294   76.8807   70.9931  783.3831 v remap4337/Y (OA211x2_ASAP7_75t_SL)
  read-back                                   1240.9039   data arrival time
  read-back                                     14.7997   slack (MET)

The SPEF was the cause. The hand-off's came from the router's own extraction,
sign-off's from OpenROAD's on the DEF with the kit's via resistances. Over
B0's 33,235 common nets the router's held 76.0 pF against 69.7 pF (23.6
against 38.4 pF of it as coupling), the median net 15% more, and 1.8% less
resistance. With sign-off's ``SS.spef`` in place of the hand-off's, the
read-back of B0 gave +27.0 ps of setup and +21.5 ps of hold at SS, sign-off's
figures to the last digit that sign-off reports. The netlist, the libraries,
the derates, the clock propagation, the load and the driving cell played no
part.

Two smaller differences showed once the SPEF was right. One SDC file per
mode carried a single reference register for all port budgets, picked for
the slow and fast corners together, where sign-off picks the register
nearest the mean at each corner. B0's setup at TT, set by ``lkp_restart``,
was then 1.4 ps low (+230.0 against +231.4 ps). Written for each corner by
the router, the files still named other registers than sign-off's, because
its timer's clock arrivals differ by fractions of a picosecond, and A0's hold
at SS (``scan_in[6]``) came out 1.1 ps high (+20.1 against +19.0 ps).

Fix
===

* The parasitics are extracted by OpenROAD from the DEF, after the kit's RC
  settings have given the cuts their resistance. The result equals sign-off's
  ``SS.spef`` on A0 and B0 but for the date line, and serves all three
  corners, since the kit has one set of rules.
* The SDC is written for each mode and corner (``btb_func_ss.sdc`` and so
  on), by OpenROAD from the DEF, with only that corner's libraries and
  parasitics loaded. The reference registers are then sign-off's own.
* ``make handoff`` times each revision in both modes at SS, TT and FF and
  fails where the worst setup or hold slack lies more than 2 ps from the
  sign-off figure of the same revision, mode and corner, or where the
  sign-off report, a figure, or the report's record of the same DEF is
  missing. ``make handoff-check-bad`` sees that check fail on B0's SS
  constraints without their derates (+81.5 against +27.0 ps), on a missing
  report, and on A0's report given with B0's layout.
* Speed grade C0 has its own target, ``make handoff-c0``, which reads the C0
  flow's final layout (``c0_eco``, after its routed ECO) and the constraints
  at grade ``c0``, and ``HANDOFF_REVISIONS`` adds it to ``make handoff``.
* An unconnected output pin (``_14859_/SN`` of a full adder in C0) is left
  out of the SPEF, and the timer gives it the net NULL. The check asked for
  that net's loads, and its warning failed C0's first read-back. Such a pin
  now counts as an unloaded driver.

Results
=======

``make handoff-a0 handoff-b0 handoff-c0 handoff-check-bad`` took 25 min 2 s at
4 threads, beside sign-off runs of other layouts on the same machine. The
views of one revision took about 2.5 min before and take about 8 min now,
most of it in the six sessions that read the DEF and SPEF to write the
constraints. Slack in ps, sign-off first, then the first views and the views
now:

.. list-table::
   :header-rows: 1

   * - Revision, mode, corner
     - Setup, sign-off
     - Setup, first
     - Setup, now
     - Hold, sign-off
     - Hold, first
     - Hold, now
   * - A0 func SS
     - +22.5
     - +21.4
     - +22.5
     - +19.0
     - +18.4
     - +19.0
   * - A0 func TT
     - +108.6
     - +107.4
     - +108.6
     - +13.2
     - +13.4
     - +13.2
   * - A0 func FF
     - +151.5
     - +150.8
     - +151.5
     - +6.1
     - +6.3
     - +6.1
   * - A0 shift SS
     - +22.5
     - +21.4
     - +22.5
     - +19.0
     - +18.4
     - +19.0
   * - A0 shift TT
     - +108.6
     - +107.4
     - +108.6
     - +13.2
     - +13.4
     - +13.2
   * - A0 shift FF
     - +151.5
     - +150.8
     - +151.5
     - +6.1
     - +6.3
     - +6.1
   * - B0 func SS
     - +27.0
     - +14.8
     - +27.0
     - +21.5
     - +18.5
     - +21.5
   * - B0 func TT
     - +231.4
     - +225.6
     - +231.4
     - +13.2
     - +13.4
     - +13.2
   * - B0 func FF
     - +304.4
     - +301.4
     - +304.4
     - +5.9
     - +6.1
     - +5.9
   * - B0 shift SS
     - +5,066.0
     - +5,061.0
     - +5,066.0
     - +21.5
     - +18.5
     - +21.5
   * - B0 shift TT
     - +5,182.9
     - +5,179.7
     - +5,182.9
     - +13.2
     - +13.4
     - +13.2
   * - B0 shift FF
     - +5,246.5
     - +5,244.7
     - +5,246.5
     - +5.9
     - +6.1
     - +5.9

The first views' shift mode at TT was not part of the old read-back. Its
figures come from the same views read by hand in the timer.

C0 had no first views. Its views agree with its sign-off run, whose report
was written after the routed ECO:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +68.9
     - +27.6
   * - func TT
     - +191.2
     - +15.9
   * - func FF
     - +240.5
     - +8.4
   * - shift SS
     - +5,053.8
     - +27.6
   * - shift TT
     - +5,174.9
     - +15.9
   * - shift FF
     - +5,241.6
     - +8.4

Lines of the read-back::

  btb_func_ss.sdc at ss: setup +22.5 ps (sign-off +22.5 ps), hold +19.0 ps (sign-off +19.0 ps)
  btb_func_ss.sdc at ss: setup +27.0 ps (sign-off +27.0 ps), hold +21.5 ps (sign-off +21.5 ps)
  FAIL setup slack of func SS is +81.5 ps, sign-off's +27.0 ps, 54.5 ps apart
  FAIL no sign-off report build/handoff/check-bad/report.json
  FAIL build/signoff/a0/report.json is not a sign-off of build/flow/results/asap7/btb/b0/6_final.def

Not checked
===========

* The Liberty timing models now rest on the new parasitics. They were read
  back as before (pins and arcs), but no arc was compared with sign-off.
* Sign-off reads the RVT libraries too, and a copy of the kit's sequential
  libraries without the conditions on the clock gate's arcs. The read-back
  reads the kit's LVT and SLVT files as they are. The figures agree, so this
  did not matter on A0 and B0, but it was not looked into further.
* The read-back times in OpenSTA's own shell and sign-off in OpenROAD's. They
  agreed to 0.1 ps here, which the 2 ps bound leaves room around.
