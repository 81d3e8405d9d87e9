VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO anoa_svc
  FOREIGN anoa_svc 0 0 ;
  CLASS BLOCK ;
  SIZE 270.108 BY 156.33 ;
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
        RECT  113.472 0 113.496 0.4 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.872 0 127.896 0.4 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.312 0 129.336 0.4 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 0 130.776 0.4 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.192 0 132.216 0.4 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.632 0 133.656 0.4 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 0 135.096 0.4 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.512 0 136.536 0.4 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.952 0 137.976 0.4 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.392 0 139.416 0.4 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 0 140.856 0.4 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 0 114.936 0.4 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 0 142.296 0.4 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.712 0 143.736 0.4 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.152 0 145.176 0.4 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.592 0 146.616 0.4 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.352 0 116.376 0.4 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 0 117.816 0.4 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.232 0 119.256 0.4 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 0 120.696 0.4 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.112 0 122.136 0.4 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.552 0 123.576 0.4 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.992 0 125.016 0.4 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.432 0 126.456 0.4 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.752 0 154.776 0.4 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.632 0 157.656 0.4 ;
    END
  END m_axis_tready
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.872 0 151.896 0.4 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.312 0 153.336 0.4 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.192 0 156.216 0.4 ;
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
        RECT  269.708 126.48 270.108 126.504 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 127.44 270.108 127.464 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 128.4 270.108 128.424 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 129.36 270.108 129.384 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 130.32 270.108 130.344 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 131.28 270.108 131.304 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 132.24 270.108 132.264 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 133.2 270.108 133.224 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  269.708 125.52 270.108 125.544 ;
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
        RECT  112.512 0 112.536 0.4 ;
    END
  END s_axis_a_tdata[0]
  PIN s_axis_a_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 0 126.936 0.4 ;
    END
  END s_axis_a_tdata[10]
  PIN s_axis_a_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.352 0 128.376 0.4 ;
    END
  END s_axis_a_tdata[11]
  PIN s_axis_a_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.792 0 129.816 0.4 ;
    END
  END s_axis_a_tdata[12]
  PIN s_axis_a_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.232 0 131.256 0.4 ;
    END
  END s_axis_a_tdata[13]
  PIN s_axis_a_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.672 0 132.696 0.4 ;
    END
  END s_axis_a_tdata[14]
  PIN s_axis_a_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.112 0 134.136 0.4 ;
    END
  END s_axis_a_tdata[15]
  PIN s_axis_a_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.552 0 135.576 0.4 ;
    END
  END s_axis_a_tdata[16]
  PIN s_axis_a_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.992 0 137.016 0.4 ;
    END
  END s_axis_a_tdata[17]
  PIN s_axis_a_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.432 0 138.456 0.4 ;
    END
  END s_axis_a_tdata[18]
  PIN s_axis_a_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 0 139.896 0.4 ;
    END
  END s_axis_a_tdata[19]
  PIN s_axis_a_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.952 0 113.976 0.4 ;
    END
  END s_axis_a_tdata[1]
  PIN s_axis_a_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 0 141.336 0.4 ;
    END
  END s_axis_a_tdata[20]
  PIN s_axis_a_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 0 142.776 0.4 ;
    END
  END s_axis_a_tdata[21]
  PIN s_axis_a_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 0 144.216 0.4 ;
    END
  END s_axis_a_tdata[22]
  PIN s_axis_a_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.632 0 145.656 0.4 ;
    END
  END s_axis_a_tdata[23]
  PIN s_axis_a_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.072 0 147.096 0.4 ;
    END
  END s_axis_a_tdata[24]
  PIN s_axis_a_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.552 0 147.576 0.4 ;
    END
  END s_axis_a_tdata[25]
  PIN s_axis_a_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.032 0 148.056 0.4 ;
    END
  END s_axis_a_tdata[26]
  PIN s_axis_a_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.512 0 148.536 0.4 ;
    END
  END s_axis_a_tdata[27]
  PIN s_axis_a_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.992 0 149.016 0.4 ;
    END
  END s_axis_a_tdata[28]
  PIN s_axis_a_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.472 0 149.496 0.4 ;
    END
  END s_axis_a_tdata[29]
  PIN s_axis_a_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 0 115.416 0.4 ;
    END
  END s_axis_a_tdata[2]
  PIN s_axis_a_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.952 0 149.976 0.4 ;
    END
  END s_axis_a_tdata[30]
  PIN s_axis_a_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.432 0 150.456 0.4 ;
    END
  END s_axis_a_tdata[31]
  PIN s_axis_a_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.832 0 116.856 0.4 ;
    END
  END s_axis_a_tdata[3]
  PIN s_axis_a_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.272 0 118.296 0.4 ;
    END
  END s_axis_a_tdata[4]
  PIN s_axis_a_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.712 0 119.736 0.4 ;
    END
  END s_axis_a_tdata[5]
  PIN s_axis_a_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 0 121.176 0.4 ;
    END
  END s_axis_a_tdata[6]
  PIN s_axis_a_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.592 0 122.616 0.4 ;
    END
  END s_axis_a_tdata[7]
  PIN s_axis_a_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.032 0 124.056 0.4 ;
    END
  END s_axis_a_tdata[8]
  PIN s_axis_a_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.472 0 125.496 0.4 ;
    END
  END s_axis_a_tdata[9]
  PIN s_axis_a_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.792 0 153.816 0.4 ;
    END
  END s_axis_a_tlast
  PIN s_axis_a_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.672 0 156.696 0.4 ;
    END
  END s_axis_a_tready
  PIN s_axis_a_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.912 0 150.936 0.4 ;
    END
  END s_axis_a_tuser[0]
  PIN s_axis_a_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.352 0 152.376 0.4 ;
    END
  END s_axis_a_tuser[1]
  PIN s_axis_a_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.232 0 155.256 0.4 ;
    END
  END s_axis_a_tvalid
  PIN s_axis_b_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.992 0 113.016 0.4 ;
    END
  END s_axis_b_tdata[0]
  PIN s_axis_b_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.392 0 127.416 0.4 ;
    END
  END s_axis_b_tdata[10]
  PIN s_axis_b_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.832 0 128.856 0.4 ;
    END
  END s_axis_b_tdata[11]
  PIN s_axis_b_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.272 0 130.296 0.4 ;
    END
  END s_axis_b_tdata[12]
  PIN s_axis_b_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.712 0 131.736 0.4 ;
    END
  END s_axis_b_tdata[13]
  PIN s_axis_b_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.152 0 133.176 0.4 ;
    END
  END s_axis_b_tdata[14]
  PIN s_axis_b_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 0 134.616 0.4 ;
    END
  END s_axis_b_tdata[15]
  PIN s_axis_b_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.032 0 136.056 0.4 ;
    END
  END s_axis_b_tdata[16]
  PIN s_axis_b_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 0 137.496 0.4 ;
    END
  END s_axis_b_tdata[17]
  PIN s_axis_b_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.912 0 138.936 0.4 ;
    END
  END s_axis_b_tdata[18]
  PIN s_axis_b_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.352 0 140.376 0.4 ;
    END
  END s_axis_b_tdata[19]
  PIN s_axis_b_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.432 0 114.456 0.4 ;
    END
  END s_axis_b_tdata[1]
  PIN s_axis_b_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 0 141.816 0.4 ;
    END
  END s_axis_b_tdata[20]
  PIN s_axis_b_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 0 143.256 0.4 ;
    END
  END s_axis_b_tdata[21]
  PIN s_axis_b_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 0 144.696 0.4 ;
    END
  END s_axis_b_tdata[22]
  PIN s_axis_b_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.112 0 146.136 0.4 ;
    END
  END s_axis_b_tdata[23]
  PIN s_axis_b_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 0 115.896 0.4 ;
    END
  END s_axis_b_tdata[2]
  PIN s_axis_b_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.312 0 117.336 0.4 ;
    END
  END s_axis_b_tdata[3]
  PIN s_axis_b_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.752 0 118.776 0.4 ;
    END
  END s_axis_b_tdata[4]
  PIN s_axis_b_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 0 120.216 0.4 ;
    END
  END s_axis_b_tdata[5]
  PIN s_axis_b_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.632 0 121.656 0.4 ;
    END
  END s_axis_b_tdata[6]
  PIN s_axis_b_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.072 0 123.096 0.4 ;
    END
  END s_axis_b_tdata[7]
  PIN s_axis_b_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.512 0 124.536 0.4 ;
    END
  END s_axis_b_tdata[8]
  PIN s_axis_b_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.952 0 125.976 0.4 ;
    END
  END s_axis_b_tdata[9]
  PIN s_axis_b_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.272 0 154.296 0.4 ;
    END
  END s_axis_b_tlast
  PIN s_axis_b_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.152 0 157.176 0.4 ;
    END
  END s_axis_b_tready
  PIN s_axis_b_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.392 0 151.416 0.4 ;
    END
  END s_axis_b_tuser[0]
  PIN s_axis_b_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.832 0 152.856 0.4 ;
    END
  END s_axis_b_tuser[1]
  PIN s_axis_b_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.712 0 155.736 0.4 ;
    END
  END s_axis_b_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.672 155.93 132.696 156.33 ;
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
        RECT  188.064 155.93 188.088 156.33 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.872 155.93 205.896 156.33 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.728 155.93 223.752 156.33 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.536 155.93 241.56 156.33 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.344 155.93 259.368 156.33 ;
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
        RECT  45.456 155.93 45.48 156.33 ;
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
        RECT  98.928 155.93 98.952 156.33 ;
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
        RECT  134.592 155.93 134.616 156.33 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.4 155.93 152.424 156.33 ;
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
        RECT  189.024 155.93 189.048 156.33 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.832 155.93 206.856 156.33 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  224.688 155.93 224.712 156.33 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.496 155.93 242.52 156.33 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.304 155.93 260.328 156.33 ;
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
        RECT  46.416 155.93 46.44 156.33 ;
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
        RECT  99.888 155.93 99.912 156.33 ;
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
        RECT  135.552 155.93 135.576 156.33 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.36 155.93 153.384 156.33 ;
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
        RECT  137.472 155.93 137.496 156.33 ;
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
        RECT  222.69 0.75 224.29 154.989 ;
        RECT  228.69 0.75 230.29 154.989 ;
        RECT  234.69 0.75 236.29 154.989 ;
        RECT  240.69 0.75 242.29 154.989 ;
        RECT  246.69 0.75 248.29 154.989 ;
        RECT  252.69 0.75 254.29 154.989 ;
        RECT  258.69 0.75 260.29 154.989 ;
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
        RECT  225.69 1.341 227.29 154.989 ;
        RECT  231.69 1.341 233.29 154.989 ;
        RECT  237.69 1.341 239.29 154.989 ;
        RECT  243.69 1.341 245.29 154.989 ;
        RECT  249.69 1.341 251.29 154.989 ;
        RECT  255.69 1.341 257.29 154.989 ;
        RECT  261.69 1.341 263.29 154.989 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 270.108 156.33 ;
    LAYER LVTP ;
     RECT  0 0 270.108 156.33 ;
    LAYER RVTN ;
     RECT  0 0 270.108 156.33 ;
    LAYER RVTP ;
     RECT  0 0 270.108 156.33 ;
    LAYER SLVTN ;
     RECT  0 0 270.108 156.33 ;
    LAYER SLVTP ;
     RECT  0 0 270.108 156.33 ;
    LAYER M1 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M2 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M3 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M4 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M5 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M6 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M7 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M8 ;
     RECT  0 0 270.108 156.33 ;
    LAYER M9 ;
     RECT  0 0 270.108 156.33 ;
  END
END anoa_svc
END LIBRARY
