Reset net of the top
====================

Runs: ae1b8b5 and 57e4505, ``make place-top``, after the lane began to
register ``probe_valid``, ``probe_flush`` and ``stamp_value`` at its pins.

Cause
-----

The first full run from the committed files placed both levels, but the top
missed pclk by 442 ps on 48 endpoints, all in the timestamp:

::

   Startpoint: u_rst.reset_probe_n$_DFF_P_
   Endpoint: u_stamp.low_full$_DFFE_PP_
        1    5.71   51.37   80.42  262.22 ^ load_slew28139/Y (BUFx2_ASAP7_75t_R)
        1    5.75   49.15   59.74  321.96 ^ load_slew28140/Y (BUFx2_ASAP7_75t_R)
        ...  eleven such buffers, 60 ps each ...
                                  -441.85   slack (VIOLATED)

The timestamp now sits in the north strip, next to the lanes' step-number
pins, while ``reset_probe_n`` is one register that also resets the stall
logic and the registers in the band. Its net runs about 230 um up the spine.
Setup repair reached +8.6 ps on this path during its iterations, but its last
step mended slew on the long net with a chain of small buffers that it did
not time again.

Fix
---

Placement runs setup repair a second time, which sizes that chain
(57e4505). We also tried letting repair copy late registers with far loads,
which reached -4.5 ps before legalization, and kept the second pass because
it leaves the register structure as synthesized.

.. list-table::
   :header-rows: 1

   * - Run
     - pclk WNS / TNS (ps)
     - pclk2
     - pclk4
     - rclk
   * - ae1b8b5, one repair pass
     - -441.8 / -13,185.5
     - +444.7
     - +443.4
     - +328.3
   * - 57e4505, two passes
     - -3.4 / -3.4
     - +431.2
     - +430.8
     - +275.9

The remaining -3.4 ps path went from ``u_stamp.lane_flush[1]`` to lane 1's
``probe_flush`` pin, whose flop also drove a scan-chain connection across
the spine. It closed with the outline change. The RTL cause stays open: one
reset register serves both the band and the north strip, and a second
register near the timestamp would take the long net off the pclk path.
