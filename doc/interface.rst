Dykhtau-TR interfaces
=====================

This note gives every port and register of both levels, with the outcome
wherever two requests meet on one address or resource. Timing budgets are
counted from the mean clock arrival at the port registers.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - budget
     - function
   * - ``smp_in_data[1023:0]``
     - in
     - clk_smp
     - 500 ps
     - samples, lane k in bits ``[128k +: 128]``
   * - ``smp_in_valid``
     - in
     - clk_smp
     - 500 ps
     - one word for every lane
   * - ``bin_in_data[87:0]``
     - in
     - clk_smp
     - 450 ps
     - two 44-bit bins per beat
   * - ``bin_in_valid``
     - in
     - clk_smp
     - 450 ps
     - 48 beats a block, then at least one low cycle
   * - ``smp_out_data[1023:0]``
     - out
     - clk_smp
     - 450 ps
     - interpolated samples, same layout
   * - ``smp_out_valid[7:0]``
     - out
     - clk_smp
     - 450 ps
     - one valid per lane
   * - ``bmap_data[23:0]``
     - in
     - clk_smp
     - 400 ps
     - ``{kind, lane[2:0], onu[7:0], block[11:0]}``
   * - ``bmap_valid``
     - in
     - clk_smp
     - 400 ps
     - entry offered
   * - ``bmap_ready``
     - out
     - clk_smp
     - 400 ps
     - entry taken in a cycle with valid and ready high
   * - ``ahb_*``
     - 
     - hclk
     - 2.2 ns in, 2.0 ns out
     - AHB-Lite slave, 32-bit
   * - ``clk_smp``, ``hclk``, ``scan_clk``
     - in
     -
     -
     - clocks
   * - ``rst_n``, ``hresetn``
     - in
     -
     -
     - asynchronous resets, active low
   * - ``scan_mode``, ``scan_en``
     - in
     -
     -
     - test mode and shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     -
     - eight chains

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[31:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]`` and
``ahb_hready`` in, ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp``
out.

Lane ports
----------

All lane ports are on the north edge in this order, west to east. All but
the bins are on clk_smp. The bins are on the lane's clk_det, whose phase the
lane returns on ``div_phase``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``smp_in_data[127:0]``
     - in
     - sample word
   * - ``smp_in_valid``
     - in
     - word valid
   * - ``bin_data[45:0]``
     - in
     - one bin with its tags (clk_det)
   * - ``bin_valid``
     - in
     - bin valid (clk_det)
   * - ``ctx_data[63:0]``
     - in
     - context beat
   * - ``ctx_valid``
     - in
     - beat valid
   * - ``ctx_index[2:0]``
     - in
     - beat 0 to 3 coefficients, 4 loop state
   * - ``burst_start``
     - in
     - one-cycle pulse with the first word of the start block
   * - ``burst_end``
     - in
     - one-cycle pulse with the first word of the end block
   * - ``div_start``
     - in
     - divider restart, one cycle
   * - ``rst_n``
     - in
     - synchronous core reset, active low
   * - ``clk_smp``
     - in
     - lane clock
   * - ``scan_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight chains
   * - ``state_data[63:0]``
     - out
     - loop state returned at a burst end
   * - ``state_valid``
     - out
     - one-cycle pulse
   * - ``div_phase[1:0]``
     - out
     - the lane's ÷4 count
   * - ``status[3:0]``
     - out
     - 0 burst active, 1 buffer overflow (sticky), 2 draining, 3 block
       dropped by the detector (sticky)
   * - ``smp_out_valid``
     - out
     - output word valid
   * - ``smp_out_data[127:0]``
     - out
     - output word

Registers
---------

Registers are 32-bit words at byte offsets from the slave's base. Only
32-bit transfers (``ahb_hsize`` = 2) are accepted, others get ERROR.
Addresses outside the table read as zero and ignore writes. Staging
registers and ``ID`` live on hclk and always answer. The others live on
clk_smp and are reached through a request and acknowledge handshake, which
adds wait states. While the core is in reset they answer ERROR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44545201
   * - 0x04
     - ``CONTROL``
     - WO
     - bit 0 ``RESTART``: core reset with a divider start inside
   * - 0x08
     - ``TIMEBASE``
     - RW
     - 5:0 ``BLOCK_OFFSET`` (cycles), 11:8 ``FFT_DELAY`` (blocks)
   * - 0x0C
     - ``STATUS``
     - RO
     - 7:0 lane divider phase differs from the top's, 8 aligned, 11:10 top
       divider phase
   * - 0x10
     - ``BLOCK_COUNT``
     - RO
     - 11:0 block counter
   * - 0x14
     - ``LANE_STATUS``
     - RO
     - bits ``[4k +: 4]`` lane k's ``status``
   * - 0x18
     - ``ERRORS``
     - RW1C
     - 7:0 lane divider phase differed (sticky)
   * - 0x20 to 0x3C
     - ``COEF_STAGE0`` to ``7``
     - RW
     - 256-bit coefficient word, word 0 in bits 31:0
   * - 0x40, 0x44
     - ``STATE_STAGE0``, ``1``
     - RW
     - 64-bit loop state
   * - 0x48
     - ``COMMIT``
     - WO
     - 7:0 ONU, 8 kind (0 coefficients, 1 loop state), 9 read (1 loads the
       staging registers from the SRAM instead of writing it)

``TIMEBASE`` keeps its value through ``rst_n`` or ``hresetn`` alone. It
returns to zero only when both resets are asserted together, as at power-on.
