VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO anoa_svc
  FOREIGN anoa_svc 0 0 ;
  CLASS BLOCK ;
  SIZE 270.054 BY 156.33 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.68 0.4 121.704 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.424 0 113.448 0.4 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.824 0 127.848 0.4 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.264 0 129.288 0.4 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.704 0 130.728 0.4 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.144 0 132.168 0.4 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.584 0 133.608 0.4 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.024 0 135.048 0.4 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.464 0 136.488 0.4 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.904 0 137.928 0.4 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.344 0 139.368 0.4 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.784 0 140.808 0.4 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.864 0 114.888 0.4 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.224 0 142.248 0.4 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.664 0 143.688 0.4 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.104 0 145.128 0.4 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.544 0 146.568 0.4 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.304 0 116.328 0.4 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.744 0 117.768 0.4 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.184 0 119.208 0.4 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.624 0 120.648 0.4 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.064 0 122.088 0.4 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.504 0 123.528 0.4 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.944 0 124.968 0.4 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.384 0 126.408 0.4 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.704 0 154.728 0.4 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.584 0 157.608 0.4 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.824 0 151.848 0.4 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.264 0 153.288 0.4 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.144 0 156.168 0.4 ;
    END
  END m_axis_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.6 0.4 123.624 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.48 0.4 126.504 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.44 0.4 127.464 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.4 0.4 128.424 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.36 0.4 129.384 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.32 0.4 130.344 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.28 0.4 131.304 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.24 0.4 132.264 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.2 0.4 133.224 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.52 0.4 125.544 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 126.48 270.054 126.504 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 127.44 270.054 127.464 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 128.4 270.054 128.424 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 129.36 270.054 129.384 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 130.32 270.054 130.344 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 131.28 270.054 131.304 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 132.24 270.054 132.264 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 133.2 270.054 133.224 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.654 125.52 270.054 125.544 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.56 0.4 124.584 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.64 0.4 122.664 ;
    END
  END rst_n
  PIN s_axis_a_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.464 0 112.488 0.4 ;
    END
  END s_axis_a_tdata[0]
  PIN s_axis_a_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.864 0 126.888 0.4 ;
    END
  END s_axis_a_tdata[10]
  PIN s_axis_a_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.304 0 128.328 0.4 ;
    END
  END s_axis_a_tdata[11]
  PIN s_axis_a_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.744 0 129.768 0.4 ;
    END
  END s_axis_a_tdata[12]
  PIN s_axis_a_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.184 0 131.208 0.4 ;
    END
  END s_axis_a_tdata[13]
  PIN s_axis_a_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.624 0 132.648 0.4 ;
    END
  END s_axis_a_tdata[14]
  PIN s_axis_a_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.064 0 134.088 0.4 ;
    END
  END s_axis_a_tdata[15]
  PIN s_axis_a_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.504 0 135.528 0.4 ;
    END
  END s_axis_a_tdata[16]
  PIN s_axis_a_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.944 0 136.968 0.4 ;
    END
  END s_axis_a_tdata[17]
  PIN s_axis_a_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.384 0 138.408 0.4 ;
    END
  END s_axis_a_tdata[18]
  PIN s_axis_a_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.824 0 139.848 0.4 ;
    END
  END s_axis_a_tdata[19]
  PIN s_axis_a_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.904 0 113.928 0.4 ;
    END
  END s_axis_a_tdata[1]
  PIN s_axis_a_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.264 0 141.288 0.4 ;
    END
  END s_axis_a_tdata[20]
  PIN s_axis_a_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.704 0 142.728 0.4 ;
    END
  END s_axis_a_tdata[21]
  PIN s_axis_a_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.144 0 144.168 0.4 ;
    END
  END s_axis_a_tdata[22]
  PIN s_axis_a_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.584 0 145.608 0.4 ;
    END
  END s_axis_a_tdata[23]
  PIN s_axis_a_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.024 0 147.048 0.4 ;
    END
  END s_axis_a_tdata[24]
  PIN s_axis_a_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.504 0 147.528 0.4 ;
    END
  END s_axis_a_tdata[25]
  PIN s_axis_a_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.984 0 148.008 0.4 ;
    END
  END s_axis_a_tdata[26]
  PIN s_axis_a_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.464 0 148.488 0.4 ;
    END
  END s_axis_a_tdata[27]
  PIN s_axis_a_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.944 0 148.968 0.4 ;
    END
  END s_axis_a_tdata[28]
  PIN s_axis_a_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.424 0 149.448 0.4 ;
    END
  END s_axis_a_tdata[29]
  PIN s_axis_a_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.344 0 115.368 0.4 ;
    END
  END s_axis_a_tdata[2]
  PIN s_axis_a_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.904 0 149.928 0.4 ;
    END
  END s_axis_a_tdata[30]
  PIN s_axis_a_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.384 0 150.408 0.4 ;
    END
  END s_axis_a_tdata[31]
  PIN s_axis_a_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.784 0 116.808 0.4 ;
    END
  END s_axis_a_tdata[3]
  PIN s_axis_a_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.224 0 118.248 0.4 ;
    END
  END s_axis_a_tdata[4]
  PIN s_axis_a_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.664 0 119.688 0.4 ;
    END
  END s_axis_a_tdata[5]
  PIN s_axis_a_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.104 0 121.128 0.4 ;
    END
  END s_axis_a_tdata[6]
  PIN s_axis_a_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.544 0 122.568 0.4 ;
    END
  END s_axis_a_tdata[7]
  PIN s_axis_a_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.984 0 124.008 0.4 ;
    END
  END s_axis_a_tdata[8]
  PIN s_axis_a_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.424 0 125.448 0.4 ;
    END
  END s_axis_a_tdata[9]
  PIN s_axis_a_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.744 0 153.768 0.4 ;
    END
  END s_axis_a_tlast
  PIN s_axis_a_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.624 0 156.648 0.4 ;
    END
  END s_axis_a_tready
  PIN s_axis_a_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.864 0 150.888 0.4 ;
    END
  END s_axis_a_tuser[0]
  PIN s_axis_a_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.304 0 152.328 0.4 ;
    END
  END s_axis_a_tuser[1]
  PIN s_axis_a_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.184 0 155.208 0.4 ;
    END
  END s_axis_a_tvalid
  PIN s_axis_b_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.944 0 112.968 0.4 ;
    END
  END s_axis_b_tdata[0]
  PIN s_axis_b_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.344 0 127.368 0.4 ;
    END
  END s_axis_b_tdata[10]
  PIN s_axis_b_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.784 0 128.808 0.4 ;
    END
  END s_axis_b_tdata[11]
  PIN s_axis_b_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.224 0 130.248 0.4 ;
    END
  END s_axis_b_tdata[12]
  PIN s_axis_b_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.664 0 131.688 0.4 ;
    END
  END s_axis_b_tdata[13]
  PIN s_axis_b_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.104 0 133.128 0.4 ;
    END
  END s_axis_b_tdata[14]
  PIN s_axis_b_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.544 0 134.568 0.4 ;
    END
  END s_axis_b_tdata[15]
  PIN s_axis_b_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.984 0 136.008 0.4 ;
    END
  END s_axis_b_tdata[16]
  PIN s_axis_b_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.424 0 137.448 0.4 ;
    END
  END s_axis_b_tdata[17]
  PIN s_axis_b_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.864 0 138.888 0.4 ;
    END
  END s_axis_b_tdata[18]
  PIN s_axis_b_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.304 0 140.328 0.4 ;
    END
  END s_axis_b_tdata[19]
  PIN s_axis_b_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.384 0 114.408 0.4 ;
    END
  END s_axis_b_tdata[1]
  PIN s_axis_b_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.744 0 141.768 0.4 ;
    END
  END s_axis_b_tdata[20]
  PIN s_axis_b_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.184 0 143.208 0.4 ;
    END
  END s_axis_b_tdata[21]
  PIN s_axis_b_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.624 0 144.648 0.4 ;
    END
  END s_axis_b_tdata[22]
  PIN s_axis_b_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.064 0 146.088 0.4 ;
    END
  END s_axis_b_tdata[23]
  PIN s_axis_b_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.824 0 115.848 0.4 ;
    END
  END s_axis_b_tdata[2]
  PIN s_axis_b_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.264 0 117.288 0.4 ;
    END
  END s_axis_b_tdata[3]
  PIN s_axis_b_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.704 0 118.728 0.4 ;
    END
  END s_axis_b_tdata[4]
  PIN s_axis_b_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.144 0 120.168 0.4 ;
    END
  END s_axis_b_tdata[5]
  PIN s_axis_b_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.584 0 121.608 0.4 ;
    END
  END s_axis_b_tdata[6]
  PIN s_axis_b_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.024 0 123.048 0.4 ;
    END
  END s_axis_b_tdata[7]
  PIN s_axis_b_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 0 124.488 0.4 ;
    END
  END s_axis_b_tdata[8]
  PIN s_axis_b_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.904 0 125.928 0.4 ;
    END
  END s_axis_b_tdata[9]
  PIN s_axis_b_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.224 0 154.248 0.4 ;
    END
  END s_axis_b_tlast
  PIN s_axis_b_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.104 0 157.128 0.4 ;
    END
  END s_axis_b_tready
  PIN s_axis_b_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.344 0 151.368 0.4 ;
    END
  END s_axis_b_tuser[0]
  PIN s_axis_b_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.784 0 152.808 0.4 ;
    END
  END s_axis_b_tuser[1]
  PIN s_axis_b_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.664 0 155.688 0.4 ;
    END
  END s_axis_b_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.624 155.93 132.648 156.33 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.792 155.93 9.816 156.33 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.016 155.93 188.04 156.33 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.824 155.93 205.848 156.33 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.68 155.93 223.704 156.33 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.488 155.93 241.512 156.33 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.296 155.93 259.32 156.33 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.368 155.93 4.392 156.33 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.6 155.93 27.624 156.33 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.408 155.93 45.432 156.33 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.264 155.93 63.288 156.33 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.072 155.93 81.096 156.33 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.88 155.93 98.904 156.33 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.736 155.93 116.76 156.33 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.544 155.93 134.568 156.33 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.352 155.93 152.376 156.33 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.208 155.93 170.232 156.33 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.752 155.93 10.776 156.33 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.976 155.93 189 156.33 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.784 155.93 206.808 156.33 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.64 155.93 224.664 156.33 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.448 155.93 242.472 156.33 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.256 155.93 260.28 156.33 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.328 155.93 5.352 156.33 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.56 155.93 28.584 156.33 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.368 155.93 46.392 156.33 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 155.93 64.248 156.33 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.032 155.93 82.056 156.33 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 155.93 99.864 156.33 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.696 155.93 117.72 156.33 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.504 155.93 135.528 156.33 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.312 155.93 153.336 156.33 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.168 155.93 171.192 156.33 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.424 155.93 137.448 156.33 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  0.75 0.75 2.35 154.989 ;
        RECT  6.75 0.75 8.35 154.989 ;
        RECT  12.75 0.75 14.35 154.989 ;
        RECT  18.75 0.75 20.35 154.989 ;
        RECT  24.75 0.75 26.35 154.989 ;
        RECT  30.75 0.75 32.35 154.989 ;
        RECT  36.75 0.75 38.35 154.989 ;
        RECT  46.198 0.75 47.798 154.989 ;
        RECT  58.198 0.75 59.798 154.989 ;
        RECT  70.198 0.75 71.798 154.989 ;
        RECT  82.198 0.75 83.798 154.989 ;
        RECT  94.198 0.75 95.798 154.989 ;
        RECT  106.198 0.75 107.798 154.989 ;
        RECT  118.198 0.75 119.798 154.989 ;
        RECT  130.198 0.75 131.798 154.989 ;
        RECT  142.198 0.75 143.798 154.989 ;
        RECT  154.198 0.75 155.798 154.989 ;
        RECT  166.198 0.75 167.798 154.989 ;
        RECT  178.198 0.75 179.798 154.989 ;
        RECT  190.198 0.75 191.798 154.989 ;
        RECT  202.198 0.75 203.798 154.989 ;
        RECT  214.198 0.75 215.798 154.989 ;
        RECT  222.636 0.75 224.236 154.989 ;
        RECT  228.636 0.75 230.236 154.989 ;
        RECT  234.636 0.75 236.236 154.989 ;
        RECT  240.636 0.75 242.236 154.989 ;
        RECT  246.636 0.75 248.236 154.989 ;
        RECT  252.636 0.75 254.236 154.989 ;
        RECT  258.636 0.75 260.236 154.989 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.75 1.341 5.35 154.989 ;
        RECT  9.75 1.341 11.35 154.989 ;
        RECT  15.75 1.341 17.35 154.989 ;
        RECT  21.75 1.341 23.35 154.989 ;
        RECT  27.75 1.341 29.35 154.989 ;
        RECT  33.75 1.341 35.35 154.989 ;
        RECT  39.75 1.341 41.35 154.989 ;
        RECT  49.198 1.341 50.798 154.989 ;
        RECT  61.198 1.341 62.798 154.989 ;
        RECT  73.198 1.341 74.798 154.989 ;
        RECT  85.198 1.341 86.798 154.989 ;
        RECT  97.198 1.341 98.798 154.989 ;
        RECT  109.198 1.341 110.798 154.989 ;
        RECT  121.198 1.341 122.798 154.989 ;
        RECT  133.198 1.341 134.798 154.989 ;
        RECT  145.198 1.341 146.798 154.989 ;
        RECT  157.198 1.341 158.798 154.989 ;
        RECT  169.198 1.341 170.798 154.989 ;
        RECT  181.198 1.341 182.798 154.989 ;
        RECT  193.198 1.341 194.798 154.989 ;
        RECT  205.198 1.341 206.798 154.989 ;
        RECT  217.198 1.341 218.798 154.989 ;
        RECT  225.636 1.341 227.236 154.989 ;
        RECT  231.636 1.341 233.236 154.989 ;
        RECT  237.636 1.341 239.236 154.989 ;
        RECT  243.636 1.341 245.236 154.989 ;
        RECT  249.636 1.341 251.236 154.989 ;
        RECT  255.636 1.341 257.236 154.989 ;
        RECT  261.636 1.341 263.236 154.989 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 270.054 156.33 ;
    LAYER LVTP ;
     RECT  0 0 270.054 156.33 ;
    LAYER RVTN ;
     RECT  0 0 270.054 156.33 ;
    LAYER RVTP ;
     RECT  0 0 270.054 156.33 ;
    LAYER SLVTN ;
     RECT  0 0 270.054 156.33 ;
    LAYER SLVTP ;
     RECT  0 0 270.054 156.33 ;
    LAYER M1 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M2 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M3 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M4 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M5 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M6 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M7 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M8 ;
     RECT  0 0 270.054 156.33 ;
    LAYER M9 ;
     RECT  0 0 270.054 156.33 ;
  END
END anoa_svc
END LIBRARY
