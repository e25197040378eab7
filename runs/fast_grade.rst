Fast grade: closure at 0.833 ns
===============================

The fast grade is the same RTL built at a core period of 0.833 ns (1.2 GHz) at SS, in the same die, pins and
supply pins as the standard grade (Plinth-MQE specification, Speed grades). Runs f1 to f8 below were made with
``make final GRADE=fast`` in folders of their own, each from synthesis at 0.833 ns with 6 threads. Their
settings differ from one another only in the flow variables named, and the committed ``flow/config_fast.mk``
is that of f8. Figures at global route come from ``grt_summary.txt``, routed figures from the route check
(``make ci-route``), both on the flow's extraction, and sign-off figures from sign-off runs on the layout named.

First layout on the standard grade's settings
---------------------------------------------

Run f1 took the standard grade's flow settings unchanged. Synthesis at 0.833 ns put 4,460 SLVT cells into the
netlist, against 1,453 at 0.952 ns. The whole sign-off of its layout passed every check but ``record``, which
had no figures of the fast grade yet:

::

    SIGNOFF FAIL mqe_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its setup slack at SS was +21.6 ps, where the release's worst paths had foretold about -41 ps. The tracking
table's write enable had driven the 256 write-data selects of the four banks through a chain of 40 buffers,
which repair had built at 0.952 ns and had left while the path met. At 0.833 ns repair built a buffer tree
there, and the class ended at +66.0 ps. Lane 2's chain walker and the walk loop met with SLVT cells on their
worst paths (6.7% of the cells were SLVT).

Two faults remained. Detailed routing started with 10 tracks of global-route overflow on 10 gcell edges, all
on M6 and each one track over: four over the south row under an M8 strap (capacity 2 or 3, the reply unit's
wires to the east column) and six in the band just below the pool, at the pool channels' mouths under the M8
strap at y = 134 um. And sign-off read hold at FF at +1.1 ps, below the standard grade's +2.6 ps:

::

    +1.1 ps  u_dispatch/buffer_data[5]  ->  u_dispatch/u_fifo_odd/u_macro/wd_in[5]
    +2.1 ps  u_dispatch/buffer_data[0]  ->  u_dispatch/u_fifo_odd/u_macro/wd_in[0]
    +2.6 ps  be_cpl_data[62]            ->  u_reply/cpl_input[62]

The flow's repair had left these ends at +4.6 ps or more in its own extraction.

Overflow
--------

Under each M8 strap every M5 strap meets it through a via stack, whose M6 pads cut the M6 tracks every 5.4 um.
Two cuts a level in place of three (``PDN_STACK_ROWS``) took the south row's four tracks off in f2a. The other
spots moved with each placement, so each later run was read by the layer of what was left (the final
congestion table of ``5_1_grt.log``):

- f2d, on f2a's clock tree, with no M6 reserve outside the band (``GRT_M6_ADJUSTMENT`` 0, where no cell pin
  needs one): the pool mouths cleared, and one M6 track was left where the band meets the south row at the
  tracking table's channel.
- f3a and f3b, a new placement with the hold margins below: two or three M3 tracks at the dispatch FIFO pin
  face, where the FIFO writers and the hold cells of the FIFO inputs stand.
- f4a, a soft keep-out twice as deep in front of the FIFO pins (``DISPATCH_FACE_KEEPOUT`` 14.04 um): the face
  cleared, and three M6 tracks came back in the gcell row that straddles the south row's top edge. That row
  lay in the band's 25% M6 region although most of it is over the macros. f4b, a density cap of 30% east of
  the FIFOs in place of the keep-out, left five tracks.
- f5a, the band regions one gcell inside the rows' edges (``GRT_BAND_INSET`` 0.6 um): two tracks (M3 at the
  top of the odd FIFO, M7 at the top of a south frame buffer bank). f5b, the same with 15% of M6 kept in the
  band in place of 25%: no overflow.
- f6a and f6b tried a lower reserve on M5 and M7 over each macro by region and ended with over 600 tracks, so
  the setting was dropped. f7a (one cut a level) left two tracks, and f7b (f5b with the density cap of f4b) no
  overflow but a worse placement (-61.6 ps at global route).

f5b's settings are those of f8. Its global route ended with an empty congestion table, and the router had no
violation at the end of detailed routing.

Hold and the port reference
---------------------------

The macros' views are typical only, and sign-off read the dispatch FIFO's write-data hold at +1.1 ps where the
flow's repair had left every end at +4.6 ps or more. The repair therefore raises the hold uncertainty on the macro clock pins by ``MACRO_HOLD_MARGIN``
(5 ps) while it repairs hold, so that the macro inputs keep a margin of 11 ps in the flow, and the hold margin
of every end is 6 ps in place of 5.

On f5b the repair on the routed database read hold at +6.1 ps and setup at +53.8 ps, and the route check read
+1.3 ps and +32.4 ps on the same database. The difference lay in the port paths. The stage's constraints,
written by the flow, count every port delay from the register that stood nearest the mean clock arrival when
the tree was built (``u_landing/frame_outstanding[225]``), while the route check and sign-off pick that register
again on the routed tree. The back-end inputs into ``u_reply/cpl_input`` then had 4.8 ps less hold than the
repair had seen. With ``ROUTED_PORT_REFERENCE`` the repair on the routed database sets the port delays again
on the extracted tree before it repairs (f8).

.. list-table::
   :header-rows: 1

   * - Figure
     - f1
     - f5b
     - f8
   * - global-route overflow when detailed routing started (tracks)
     - 10
     - 0
     - 0
   * - setup at SS, route check (ps)
     - +22.1
     - +32.4
     - +54.1
   * - hold at FF, route check (ps)
     - +4.6
     - +1.3
     - +2.5
   * - walk loop at SS, route check (ps)
     - +27.8
     - +53.7
     - +66.6
   * - setup at SS, sign-off (ps)
     - +21.6
     - not run
     - +55.2
   * - hold at SS, TT and FF, sign-off (ps)
     - +9.2, +6.1, +1.1
     - not run
     - +11.4, +8.0, +5.2
   * - SLVT cells, routed
     - 6,161 of 92,596 (6.7%)
     - 5,196 of 93,673 (5.5%)
     - 5,196 of 93,683 (5.5%)

The sign-off figures of f8 come from ``signoff run signoff/mqe_fast.toml --only slack,electrical,clocks`` on its
layout, in which every item of the three groups passed. The hold that the route check reads (+2.5 ps on
``host_cpl_data[205]``) is below sign-off's because the route check times three corners at once and picks one
reference register for all of them, where sign-off picks one for each corner.

Run table
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Settings on top of the standard grade's
     - Setup WNS, TNS, hold at global route (ps)
     - Overflow (tracks)
   * - f1
     - none
     - -18.7, -25.3, -3.6
     - 10 (M6)
   * - f2a
     - two cuts a level, macro hold margin 5 ps
     - -30.7, -30.7, -3.5
     - 2
   * - f2b
     - f2a, band M6 reserve 15%
     - -13.1, -17.7, -5.7
     - 5
   * - f2c
     - one cut a level, macro hold margin 5 ps
     - -63.9, -101.2, -3.8
     - 2
   * - f2d
     - f2a, no M6 reserve outside the band (f2a's placement)
     - -7.2, -7.2, -2.9
     - 1 (M6)
   * - f3a
     - f2d, hold margin 6 ps (new placement)
     - +9.3, 0, -0.3
     - 3
   * - f3b
     - f3a, band M6 reserve 15%
     - +8.8, 0, +2.4
     - 2 (M3)
   * - f4a
     - f3b, FIFO keep-out 14.04 um
     - +37.8, 0, -0.2
     - 4 (M6 3, M7 1)
   * - f4b
     - f3b, density cap 30% east of the FIFOs
     - +17.4, 0, -0.5
     - 5 (M3 2, M5 1, M6 2)
   * - f5a
     - f4a with band inset 0.6 um, band reserve 25%
     - +18.7, 0, -2.8
     - 2 (M3 1, M7 1)
   * - f5b
     - f5a with band reserve 15%
     - +18.7, 0, -2.8
     - 0
   * - f6a, f6b
     - f5b and f5a with a 10% reserve on M5 and M7 over each macro
     - not read
     - 618 and 616
   * - f7a
     - f5b, one cut a level
     - +19.3, 0, -4.8
     - 2 (M3 1, M7 1)
   * - f7b
     - f5b, density cap 30% east of the FIFOs
     - -61.6, -69.4, -5.1
     - 0
   * - f8
     - f5b, port delays set again on the routed tree
     - +18.7, 0, -2.8
     - 0

f3a, f3b, f4a and f4b were routed, but their final steps did not run: the flow ran their earlier stages again
when a hook script that it follows by date changed under them, and they were stopped (f3a, f3b) or ended in an
error (f4a, f4b). The repair on the routed database had read setup at +31.9, +30.7, +57.7 and +32.4 ps and hold
at +6.0 or +6.1 ps on them, and the route check was not run.
