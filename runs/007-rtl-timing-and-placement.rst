RTL timing rounds and the closed placement
==========================================

The first placements of the full RTL (run 003) missed 909 ps at the slow corner by up to 297 ps, with the
worst endpoints in the payload path and at the table macros' write data pins. The flow then had no setup
repair at placement, so these figures were the RTL's own depth plus wire. Two rounds of RTL changes followed,
each judged first on the partition's synthesized netlist and then on a full placement, and the place stage
gained a setup repair (run 005) and a second, incremental repair after legalization.

The causes, read from the placed paths, were these::

    Startpoint: u_payload_path.ready_taken$_SDFF_PP0_
    Endpoint: u_payload_path.u_context.header_good[2]$_SDFFCE_PN0P_
                                -354.4   slack (VIOLATED)
    u_table.g_way[0].u_way.u_macro/wd_in[78] (fakeram_256x128)  831.70 1135.96 -304.26 (VIOLATED)
    Startpoint: u_payload_path.u_copy_egress.head$_SDFF_PP0_
    Endpoint: m_axis_tdata[82]$_DFF_P_
                                -297.2   slack (VIOLATED)

- Admission in the payload path decided a packet's segments, record and reference counts in the cycle of its
  first beat, through a subtraction of the header length, a compare with the free count and a 64-way select.
  The manager's events now take effect one cycle later from registered one-hot maps, the admission segment is
  chosen a cycle ahead, and the length checks compare the total length with a constant for each IHL.
- The insert engine decided a row write from the captured rows in the cycle of the write. A match step and a
  decision step now register every macro pin's value, at two more cycles a command and one more a kick.
- Copy egress formed the output beat from the descriptor head through the realigner and the slice's select.
  The beat is now formed one cycle ahead in a stage register, and beat 0 of a copy into an empty egress is
  built from the copy queue's output register, which keeps the first copy at E8.
- In replication, the counters' 32-bit carries, the member entry's parity tree after the capture register and
  the binary pointer selects of the queues were replaced by split counters, parity before the capture register
  and one-hot selects.

With the setup repair at placement, the remaining miss was one feedthrough output, which lost 75 ps between
the repair and the final report because legalization moved cells up to 36 um::

    place: after setup repair, WNS 20.1 ps, TNS 0.0 ps
    ft_out_data[286] (output)             426.70  481.70  -55.00 (VIOLATED)

A second, incremental repair after detailed placement closed it::

    place: setup WNS 15.1 ps, TNS 0.0 ps, hold WNS -0.4 ps, 71762 instances, utilization 54.7%
    place: 65703 logic cells, LVT 18764, RVT 46515, SLVT 424, SLVT share 0.6% (limit 32%)

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - after the RTL rounds, one repair
     - after the second repair
   * - setup WNS, SS, ideal clocks
     - −297.2 ps
     - −55.0 ps
     - +15.1 ps
   * - setup TNS
     - −173,374 ps
     - −55.0 ps
     - 0
   * - cells after synthesis
     - 66,719
     - 61,048
     - 61,048
   * - flops
     - 16,986
     - 15,433
     - 15,433
   * - SLVT share
     - 0%
     - 0.6%
     - 0.6%
   * - utilization after placement
     - 55.4%
     - 54.7%
     - 54.7%

The drop in cells comes mostly from the copy queue, set to 8 entries (``COPY_QUEUE_DEPTH``), the value of the
range 8 to 20 nearest the planned 50,000 cells; the block still has about 61,000. The bench's twelve runs pass
on this RTL with ``first_copy_cycles`` 9 and ``egress_cycles_per_packet`` 136.

The hold figure is with ideal clocks and means nothing before the clock tree. The synthesized-netlist timing
used to judge each RTL change was about 25% optimistic against placement, so each change was aimed at 650 ps
there. Every figure on a path to or from an SRAM rests on its typical-only model and is an estimate.
