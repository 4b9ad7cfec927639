.. ---------------------------------------------------------------------------
.. release_notes.rst  contents and limits of release 1.0
.. ---------------------------------------------------------------------------

===============================
Cumin-MRX release notes, 1.0
===============================

1. Contents
===========

Release 1.0 of ``cumin_mrx`` is the routed block of run 017, laid out from
a clean checkout of commit 3dc4fcc by ``make signoff``, and the sources
that build it. The release holds the items below.

====================  ==========================================================
Item                  Content
====================  ==========================================================
RTL                   ``rtl/``, at the fixes of both plan reviews (F1 to F7 of
                      *Cumin-MRX specification*, section 8.1)
Testbench             ``tb/`` with twelve runs, the reference model and the
                      case generator (``model/``) and the generated cases
Constraints           one SDC for each mode, ``func`` and ``shift``
Flow                  ``flow/`` and ``Makefile``, synthesis to GDS with the
                      ECO, and the hand-off views (``make views``)
Sign-off              ``signoff/`` with the locked limits, the configuration
                      and the list of open items
Documents             specification, interface, design review, integration
                      notes and these notes
Run records           ``runs/`` with the table of runs and the sign-off figures
====================  ==========================================================

The views are built by ``make views`` into ``build/pnr/views`` and are not
committed. They are listed in *Cumin-MRX integration notes*, section 2.

2. Runs
=======

The release rests on the runs below.

=========  ======================================================================
Run        Use
=========  ======================================================================
017        clean-checkout ``make signoff`` at the release commit: layout,
           project checks, whole sign-off (``SIGNOFF PASS``, 29 checks), views
017        ``signoff run --release`` on the same database: ``SIGNOFF PASS``, 30
           checks, its figures equal to ``runs/signoff.csv``
018        clean-checkout ``make signoff`` at the release commit bf1d7d9: the
           same layout and figures as run 017
016        first clean rebuild, which found the trunk rule miss fixed before 017
015        floorplan, clock and margin trials
014        baseline of the run 013 layout on this host
=========  ======================================================================

3. Checks skipped, waived or unmet
==================================

The sign-off command marks some checks as not applicable or partial, and
the project leaves some of its own goals open. They are listed below with
their reasons, as the run 017 sign-off printed them or as the run records
give them.

========================================  ==================================================================
Item                                      Status and reason
========================================  ==================================================================
``frozen``, ``rebuilt``, ``levels``,      not applicable: the configuration freezes nothing, lists no
``faults``                                rebuilt view, no hardened block and no fault
``record``                                figures written to ``runs/signoff.csv``, not compared
DRC                                       the kit's extra rules and the density check are not run, as
                                          at every release of over 10,000 cells; the SRAMs are black
                                          boxes
LVS                                       the SRAMs are black boxes (the kit's macro)
``rtl``                                   not a full proof: 1,751 of 38,818 compare points rest on
                                          20,000 random cycles
``equiv``, ``rtl``                        compared with ``scan_en`` at 0; ``scan_out`` is not compared,
                                          since the chains are stitched in layout
``crossings``                             ``rst_core_n`` is listed with its reason, not verified
``routing``                               the router's checker skips some enclosure rules of the LEF,
                                          and nets with a non-default rule are held to the LEF spacing
``power``                                 activity from a simulation without cell delays, so glitch
                                          power is left out
``ir``                                    static, with ideal supplies at the feed points of the
                                          integration notes
``corners``                               the extraction rules are nominal; the slow and fast corners
                                          take the capacitance times 1.12 and 0.88
``mutants``                               two survivors, for which no port, register or specified
                                          behaviour can show a difference (``tb/README.rst``)
Global-route overflow                     open: 6,714 tracks in the two pin channels (run 017);
                                          detailed routing closes them with no violation
Timing models                             exceptions given with ``-to`` and hold arcs are left out,
                                          and there is no model of mode ``shift`` (integration notes,
                                          section 10)
Clock skew goal                           checked by ``make clock-report``, which ``make signoff`` does
                                          not run; 0.314 ns against 0.35 ns in run 017
========================================  ==================================================================

4. Known weaknesses
===================

The weaknesses below are known and not fixed. The design review
(*Cumin-MRX design review*, section 3) and the testbench notes
(``tb/README.rst``) give their detail.

* The block is 2.4 times the size that the requirements estimated before
  trial synthesis (75,928 synthesized cells against about 31,000), at every
  finger count. The specification takes the synthesized size as the plan
  (section 2.1).
* 16QAM and 64QAM re-encoded beats take three cycles of the link, and a TTI
  boundary costs two more cycles, about nine after a skipped TTI. The
  decoder must offer its beats without waiting for ``re_ready``.
* A re-encoded first beat handed over within about 14 cycles of the next
  ``ds_tti_first`` is dropped, because its set is not yet full (interface,
  section 7.6).
* No bench run covers a set that turns full between the probe of a first
  beat and its handshake, or a TTI cut exactly at a slot boundary. Two
  parts of the 250-cycle pause bound are derived and not measured.
* The bench runs fixed, hand-chosen cases, not cases drawn anew by seed.
* The clock padding that brings the clk_core skew to 0.314 ns costs 3.3 mW
  of clock power against run 014 (19.1 mW of 51.1 mW in run 017).
