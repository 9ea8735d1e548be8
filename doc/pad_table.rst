Pad table
=========

The chip has 71 pads in a ring of ``sg13g2_io`` cells: 51 signal pads, six core supply pairs and four I/O supply pairs. Each pad cell is 80 um wide and 180 um deep, and the corners are 180 um square. The north order is inherited from the previous part and fixed, west to east, with bus bits ascending. On the north edge the pads abut, except where an IOVDD pad is followed by another supply pad, which breaks the kit's rule ``Cnt.b``. A 1 um ``sg13g2_Filler200`` therefore follows each north IOVDD pad, as the first pad-ring DRC run showed (commit ``949ac0a``), and the die is 3,762 um wide. The centre of pad p lies 280 + 80p um from the die's west edge for pads 1 to 36, 1 um further east for pads 37 and 38, and 2 um further east for pad 39.

.. list-table::
   :header-rows: 1

   * - Filler
     - Cell
     - Between north pads
     - From the die's west edge (um)
   * - 1
     - ``sg13g2_Filler200``
     - 36 (IOVDD) and 37 (IOVSS)
     - 3,200 to 3,201
   * - 2
     - ``sg13g2_Filler200``
     - 38 (IOVDD) and 39 (IOVSS)
     - 3,361 to 3,362

The west and east edges are numbered from south to north and the south edge from west to east. Their pads are placed by the floorplan in this order, with ``clk_core`` aligned with the channel between the middle and east vote macros. Inputs drive the core through ``p2c`` and outputs take the core's signal on ``c2p``.

=====  ========  =====================  =======================  ===========  ===========================
Edge   Position  Signal                 Cell                     Direction    Instance
=====  ========  =====================  =======================  ===========  ===========================
north  1         ``ts_data[0]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[0]``
north  2         ``ts_data[1]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[1]``
north  3         ``ts_data[2]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[2]``
north  4         ``ts_data[3]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[3]``
north  5         ``ts_data[4]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[4]``
north  6         ``ts_data[5]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[5]``
north  7         ``ts_data[6]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[6]``
north  8         ``ts_data[7]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[7]``
north  9         ``ts_data[8]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[8]``
north  10        ``ts_data[9]``         ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[9]``
north  11        ``ts_data[10]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[10]``
north  12        ``ts_data[11]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[11]``
north  13        ``ts_data[12]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[12]``
north  14        ``ts_data[13]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[13]``
north  15        ``ts_data[14]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[14]``
north  16        ``ts_data[15]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[15]``
north  17        ``ts_data[16]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[16]``
north  18        ``ts_data[17]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[17]``
north  19        ``ts_data[18]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[18]``
north  20        ``ts_data[19]``        ``sg13g2_IOPadIn``       input        ``u_pad_ts_data[19]``
north  21        ``ts_clk``             ``sg13g2_IOPadIn``       input        ``u_pad_ts_clk``
north  22        ``ts_valid``           ``sg13g2_IOPadIn``       input        ``u_pad_ts_valid``
north  23        ``ts_line_start``      ``sg13g2_IOPadIn``       input        ``u_pad_ts_line_start``
north  24        ``ts_shot_start``      ``sg13g2_IOPadIn``       input        ``u_pad_ts_shot_start``
north  25        ``depth_data[0]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[0]``
north  26        ``depth_data[1]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[1]``
north  27        ``depth_data[2]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[2]``
north  28        ``depth_data[3]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[3]``
north  29        ``depth_data[4]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[4]``
north  30        ``depth_data[5]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[5]``
north  31        ``depth_data[6]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[6]``
north  32        ``depth_data[7]``      ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_data[7]``
north  33        ``depth_clk``          ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_clk``
north  34        ``depth_valid``        ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_valid``
north  35        ``depth_frame_start``  ``sg13g2_IOPadOut30mA``  output       ``u_pad_depth_frame_start``
north  36        IOVDD                  ``sg13g2_IOPadIOVdd``    I/O supply   ``u_pad_north_iovdd_0``
north  37        IOVSS                  ``sg13g2_IOPadIOVss``    I/O ground   ``u_pad_north_iovss_0``
north  38        IOVDD                  ``sg13g2_IOPadIOVdd``    I/O supply   ``u_pad_north_iovdd_1``
north  39        IOVSS                  ``sg13g2_IOPadIOVss``    I/O ground   ``u_pad_north_iovss_1``
west   1         VDD                    ``sg13g2_IOPadVdd``      core supply  ``u_pad_west_vdd_0``
west   2         VSS                    ``sg13g2_IOPadVss``      core ground  ``u_pad_west_vss_0``
west   3         ``scan_en``            ``sg13g2_IOPadIn``       input        ``u_pad_scan_en``
west   4         ``test_mode``          ``sg13g2_IOPadIn``       input        ``u_pad_test_mode``
west   5         ``scan_in[0]``         ``sg13g2_IOPadIn``       input        ``u_pad_scan_in[0]``
west   6         ``scan_in[1]``         ``sg13g2_IOPadIn``       input        ``u_pad_scan_in[1]``
west   7         ``scan_in[2]``         ``sg13g2_IOPadIn``       input        ``u_pad_scan_in[2]``
west   8         ``scan_in[3]``         ``sg13g2_IOPadIn``       input        ``u_pad_scan_in[3]``
west   9         VDD                    ``sg13g2_IOPadVdd``      core supply  ``u_pad_west_vdd_1``
west   10        VSS                    ``sg13g2_IOPadVss``      core ground  ``u_pad_west_vss_1``
east   1         VDD                    ``sg13g2_IOPadVdd``      core supply  ``u_pad_east_vdd_0``
east   2         VSS                    ``sg13g2_IOPadVss``      core ground  ``u_pad_east_vss_0``
east   3         ``ring_clk``           ``sg13g2_IOPadIn``       input        ``u_pad_ring_clk``
east   4         ``ring_in``            ``sg13g2_IOPadIn``       input        ``u_pad_ring_in``
east   5         ``ring_strobe``        ``sg13g2_IOPadIn``       input        ``u_pad_ring_strobe``
east   6         ``ring_out``           ``sg13g2_IOPadOut16mA``  output       ``u_pad_ring_out``
east   7         ``scan_out[0]``        ``sg13g2_IOPadOut16mA``  output       ``u_pad_scan_out[0]``
east   8         ``scan_out[1]``        ``sg13g2_IOPadOut16mA``  output       ``u_pad_scan_out[1]``
east   9         ``scan_out[2]``        ``sg13g2_IOPadOut16mA``  output       ``u_pad_scan_out[2]``
east   10        ``scan_out[3]``        ``sg13g2_IOPadOut16mA``  output       ``u_pad_scan_out[3]``
east   11        VDD                    ``sg13g2_IOPadVdd``      core supply  ``u_pad_east_vdd_1``
east   12        VSS                    ``sg13g2_IOPadVss``      core ground  ``u_pad_east_vss_1``
south  1         IOVDD                  ``sg13g2_IOPadIOVdd``    I/O supply   ``u_pad_south_iovdd_0``
south  2         IOVSS                  ``sg13g2_IOPadIOVss``    I/O ground   ``u_pad_south_iovss_0``
south  3         VDD                    ``sg13g2_IOPadVdd``      core supply  ``u_pad_south_vdd_0``
south  4         VSS                    ``sg13g2_IOPadVss``      core ground  ``u_pad_south_vss_0``
south  5         ``clk_core``           ``sg13g2_IOPadIn``       input        ``u_pad_clk_core``
south  6         ``rst_n``              ``sg13g2_IOPadIn``       input        ``u_pad_rst_n``
south  7         VDD                    ``sg13g2_IOPadVdd``      core supply  ``u_pad_south_vdd_1``
south  8         VSS                    ``sg13g2_IOPadVss``      core ground  ``u_pad_south_vss_1``
south  9         IOVDD                  ``sg13g2_IOPadIOVdd``    I/O supply   ``u_pad_south_iovdd_1``
south  10        IOVSS                  ``sg13g2_IOPadIOVss``    I/O ground   ``u_pad_south_iovss_1``
=====  ========  =====================  =======================  ===========  ===========================
