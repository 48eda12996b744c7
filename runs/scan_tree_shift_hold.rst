Scan enable tree, hold in mode shift and port buffers on revision A
===================================================================

The third netlist was taken again from the floorplan through the clock tree and routing to the final GDS of revision A, with the layout tool on 6 threads. The flow now times the scan ports as switching, pads the clk_map to clk_pix crossings for hold in mode shift, buffers far SRAM outputs and every scan output, and routes from a larger global-route overflow. Figures below are from ``make report-modes`` on the final layout and from sign-off (slack, electrical and clocks) on the same layout.

Scan enable tree
----------------

The earlier flow lifted the case analysis of ``scan_en`` and ``scan_mode`` for one ``repair_design``, but the timer had already found its logic constants, and ``unset_case_analysis`` after that changed nothing. Repair therefore never saw the ``scan_en`` tree, and ``buffer_ports`` skipped ``scan_out[0]`` and ``scan_out[3]`` as constant outputs of their ``and2`` gates. On the old final layout, the same report with the case analysis lifted before the first timing showed 1,702 slew misses.

The scan ports are now freed right after the design is read, and again after every SDC (``flow/repair.tcl``), in the tree, route and ECO stages. Repair then builds a buffer tree on both nets and buffers every scan output. The flow's own slew count now includes these nets.

Hold in mode shift
------------------

Balancing the clk_map tree to clk_pix was tried first. Three ``dlygate4sd3_1`` cells at the clk_map root brought its mean arrival from about 3 ns to 6 ns at the slow corner, but the ``scan_in`` ports are budgeted on clk_map, so the seven chains that start on clk_pix registers then missed their 10 ns crossing bound by up to 3.23 ns.

A plain ``repair_timing -hold`` in mode shift cleared the crossings, but the setup repair in mode func that followed sized its cells away, and cells at the ``head_data`` endpoints broke clk_pix setup by 1.0 ns. The flow now pads each failing path in mode shift with a ``dlygate4sd3_1`` at the input pin nearest its endpoint that has at least 1.5 ns of setup slack in mode func. This puts the cells on the synchronizer inputs and on the data legs of the FIFO read multiplexer, not on its select path. The cells are marked dont_touch. The tree stage added 203 cells and the route stage 146.

Other changes
-------------

- Every SRAM output with a load more than 50 um from the pin gets a ``buf_4`` beside the pin (33 outputs). ``dout1[6]`` of ``g_color[1]`` fell from 28.5 fF to under 15.4 fF.
- ``PNR_THREADS`` is 6. Placement at 6 threads differs from that at 8 and leaves 492 tracks of overflow after placement, 407 of them in the west gaps of the middle macro row (98 before).
- Holding the gaps between the SRAMs of a row to 30 % density during global placement cut that overflow to 118 tracks, but after the tree 382 endpoints missed setup, repair rebuilt about 13,000 buffers and global routing overflowed by 21,607 tracks. It was taken out.
- ``ROUTE_MAX_OVERFLOW`` is 1,200. The global route after the tree had 1,003 tracks of overflow, at most 4 over on any gcell edge, most of them around x = 700 to 800 um and y = 600 um and 1,000 um. Detailed routing converged to 0 violations in 12.6 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS clk_pix / clk_map, func, slow corner (ns)
     - +0.212 / +1.543
     - +0.369 / +1.155
   * - Hold WNS clk_pix / clk_map, func, fast corner (ns)
     - +0.033 / +0.176
     - +0.042 / +0.170
   * - Hold WNS clk_pix, shift, slow / fast corner (ns)
     - -2.928 / -1.262 (37 endpoints)
     - +0.326 / +0.042
   * - Max-delay paths, func, slow corner (ns)
     - -2.67
     - +2.112
   * - Sign-off setup / hold, func, ss (ns)
     - -3.268 / +0.403
     - +0.478 / +0.459
   * - Sign-off setup / hold, func, ff (ns)
     - +2.055 / +0.065
     - +3.837 / +0.089
   * - Sign-off setup / hold, shift, ss (ns)
     - +2.118 / -3.242
     - +1.351 / +0.459
   * - Sign-off setup / hold, shift, ff (ns)
     - +7.277 / -1.233
     - +6.913 / +0.089
   * - Sign-off slew misses, ss / tt
     - 1,517 / 95
     - 18 / 0
   * - Sign-off capacitance misses
     - 1
     - 0
   * - Sign-off port buffers missing
     - 2
     - 0
   * - clk_pix skew, ss / ff (ns)
     - 0.767 / 0.354
     - 0.828 / 0.296
   * - Global-route overflow after the tree (tracks)
     - 187
     - 1,003
   * - Router DRC / antenna / unrouted nets
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Standard-cell area without taps and fill (um2)
     - 782,347
     - 799,925

Sign-off passes slack at every mode and corner and passes its clocks group. Its electrical check keeps 18 slew misses at ss, all on the clock tree behind one clock gate (net ``_00506_``), such as:

.. code-block:: text

   clkbuf_5_3__f__00506_/A   0.6547 ns (at most 0.5)
   clkbuf_4_1_0__00506_/X    0.5898 ns (at most 0.5)

The flow's own timer shows 15 misses on the same nets at the slow corner, up to 0.62 ns.

Open items
----------

- The 18 slew misses on the gated clock branch ``_00506_`` are open. The tree stage was not rerun to mend them.
- ``check-clocks`` still fails at the slow corner with 0.828 ns of clk_pix skew against 0.625 ns, and passes at the fast corner (0.296 ns). No bound on the tree was tried in this run.
- Moving the ``scan_in`` budget of chains 1 to 7 to clk_pix in the SDC would allow the clk_map tree to be balanced instead of padding each crossing.
- The ECO stage, the utilization check, the scan and reset simulations on the new netlist, equivalence, DRC and LVS were not run.
