VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lavenham_mcc
  FOREIGN lavenham_mcc 0 0 ;
  CLASS BLOCK ;
  SIZE 1161.6 BY 4065.6 ;
  PIN axil_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  577.77 0 578.07 1 ;
    END
  END axil_clk
  PIN axil_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  580.65 0 580.95 1 ;
    END
  END axil_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2079.27 1161.6 2079.57 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2081.79 1161.6 2082.09 ;
    END
  END core_rst_n
  PIN duc_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2038.95 1161.6 2039.25 ;
    END
  END duc_data[0]
  PIN duc_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2064.15 1161.6 2064.45 ;
    END
  END duc_data[10]
  PIN duc_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2066.67 1161.6 2066.97 ;
    END
  END duc_data[11]
  PIN duc_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2069.19 1161.6 2069.49 ;
    END
  END duc_data[12]
  PIN duc_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2071.71 1161.6 2072.01 ;
    END
  END duc_data[13]
  PIN duc_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2074.23 1161.6 2074.53 ;
    END
  END duc_data[14]
  PIN duc_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2076.75 1161.6 2077.05 ;
    END
  END duc_data[15]
  PIN duc_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2084.31 1161.6 2084.61 ;
    END
  END duc_data[16]
  PIN duc_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2086.83 1161.6 2087.13 ;
    END
  END duc_data[17]
  PIN duc_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2089.35 1161.6 2089.65 ;
    END
  END duc_data[18]
  PIN duc_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2091.87 1161.6 2092.17 ;
    END
  END duc_data[19]
  PIN duc_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2041.47 1161.6 2041.77 ;
    END
  END duc_data[1]
  PIN duc_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2094.39 1161.6 2094.69 ;
    END
  END duc_data[20]
  PIN duc_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2096.91 1161.6 2097.21 ;
    END
  END duc_data[21]
  PIN duc_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2099.43 1161.6 2099.73 ;
    END
  END duc_data[22]
  PIN duc_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2101.95 1161.6 2102.25 ;
    END
  END duc_data[23]
  PIN duc_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2104.47 1161.6 2104.77 ;
    END
  END duc_data[24]
  PIN duc_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2106.99 1161.6 2107.29 ;
    END
  END duc_data[25]
  PIN duc_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2109.51 1161.6 2109.81 ;
    END
  END duc_data[26]
  PIN duc_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2112.03 1161.6 2112.33 ;
    END
  END duc_data[27]
  PIN duc_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2114.55 1161.6 2114.85 ;
    END
  END duc_data[28]
  PIN duc_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2117.07 1161.6 2117.37 ;
    END
  END duc_data[29]
  PIN duc_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2043.99 1161.6 2044.29 ;
    END
  END duc_data[2]
  PIN duc_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2119.59 1161.6 2119.89 ;
    END
  END duc_data[30]
  PIN duc_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2122.11 1161.6 2122.41 ;
    END
  END duc_data[31]
  PIN duc_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2046.51 1161.6 2046.81 ;
    END
  END duc_data[3]
  PIN duc_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2049.03 1161.6 2049.33 ;
    END
  END duc_data[4]
  PIN duc_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2051.55 1161.6 2051.85 ;
    END
  END duc_data[5]
  PIN duc_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2054.07 1161.6 2054.37 ;
    END
  END duc_data[6]
  PIN duc_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2056.59 1161.6 2056.89 ;
    END
  END duc_data[7]
  PIN duc_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2059.11 1161.6 2059.41 ;
    END
  END duc_data[8]
  PIN duc_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2061.63 1161.6 2061.93 ;
    END
  END duc_data[9]
  PIN duc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1160.6 2124.63 1161.6 2124.93 ;
    END
  END duc_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  425.13 0 425.43 1 ;
    END
  END irq
  PIN pkt_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2079.27 1 2079.57 ;
    END
  END pkt_clk
  PIN pkt_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2081.79 1 2082.09 ;
    END
  END pkt_rst_n
  PIN s_axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  428.01 0 428.31 1 ;
    END
  END s_axil_araddr[0]
  PIN s_axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  456.81 0 457.11 1 ;
    END
  END s_axil_araddr[10]
  PIN s_axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  459.69 0 459.99 1 ;
    END
  END s_axil_araddr[11]
  PIN s_axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  430.89 0 431.19 1 ;
    END
  END s_axil_araddr[1]
  PIN s_axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  433.77 0 434.07 1 ;
    END
  END s_axil_araddr[2]
  PIN s_axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  436.65 0 436.95 1 ;
    END
  END s_axil_araddr[3]
  PIN s_axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  439.53 0 439.83 1 ;
    END
  END s_axil_araddr[4]
  PIN s_axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  442.41 0 442.71 1 ;
    END
  END s_axil_araddr[5]
  PIN s_axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  445.29 0 445.59 1 ;
    END
  END s_axil_araddr[6]
  PIN s_axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  448.17 0 448.47 1 ;
    END
  END s_axil_araddr[7]
  PIN s_axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  451.05 0 451.35 1 ;
    END
  END s_axil_araddr[8]
  PIN s_axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  453.93 0 454.23 1 ;
    END
  END s_axil_araddr[9]
  PIN s_axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  462.57 0 462.87 1 ;
    END
  END s_axil_arready
  PIN s_axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  465.45 0 465.75 1 ;
    END
  END s_axil_arvalid
  PIN s_axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  468.33 0 468.63 1 ;
    END
  END s_axil_awaddr[0]
  PIN s_axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  497.13 0 497.43 1 ;
    END
  END s_axil_awaddr[10]
  PIN s_axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  500.01 0 500.31 1 ;
    END
  END s_axil_awaddr[11]
  PIN s_axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  471.21 0 471.51 1 ;
    END
  END s_axil_awaddr[1]
  PIN s_axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  474.09 0 474.39 1 ;
    END
  END s_axil_awaddr[2]
  PIN s_axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.97 0 477.27 1 ;
    END
  END s_axil_awaddr[3]
  PIN s_axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  479.85 0 480.15 1 ;
    END
  END s_axil_awaddr[4]
  PIN s_axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  482.73 0 483.03 1 ;
    END
  END s_axil_awaddr[5]
  PIN s_axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  485.61 0 485.91 1 ;
    END
  END s_axil_awaddr[6]
  PIN s_axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  488.49 0 488.79 1 ;
    END
  END s_axil_awaddr[7]
  PIN s_axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  491.37 0 491.67 1 ;
    END
  END s_axil_awaddr[8]
  PIN s_axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  494.25 0 494.55 1 ;
    END
  END s_axil_awaddr[9]
  PIN s_axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.89 0 503.19 1 ;
    END
  END s_axil_awready
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  505.77 0 506.07 1 ;
    END
  END s_axil_awvalid
  PIN s_axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  508.65 0 508.95 1 ;
    END
  END s_axil_bready
  PIN s_axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  511.53 0 511.83 1 ;
    END
  END s_axil_bresp[0]
  PIN s_axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  514.41 0 514.71 1 ;
    END
  END s_axil_bresp[1]
  PIN s_axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  517.29 0 517.59 1 ;
    END
  END s_axil_bvalid
  PIN s_axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  520.17 0 520.47 1 ;
    END
  END s_axil_rdata[0]
  PIN s_axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  548.97 0 549.27 1 ;
    END
  END s_axil_rdata[10]
  PIN s_axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  551.85 0 552.15 1 ;
    END
  END s_axil_rdata[11]
  PIN s_axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  554.73 0 555.03 1 ;
    END
  END s_axil_rdata[12]
  PIN s_axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  557.61 0 557.91 1 ;
    END
  END s_axil_rdata[13]
  PIN s_axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  560.49 0 560.79 1 ;
    END
  END s_axil_rdata[14]
  PIN s_axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  563.37 0 563.67 1 ;
    END
  END s_axil_rdata[15]
  PIN s_axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  566.25 0 566.55 1 ;
    END
  END s_axil_rdata[16]
  PIN s_axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  569.13 0 569.43 1 ;
    END
  END s_axil_rdata[17]
  PIN s_axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  572.01 0 572.31 1 ;
    END
  END s_axil_rdata[18]
  PIN s_axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  574.89 0 575.19 1 ;
    END
  END s_axil_rdata[19]
  PIN s_axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  523.05 0 523.35 1 ;
    END
  END s_axil_rdata[1]
  PIN s_axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  583.53 0 583.83 1 ;
    END
  END s_axil_rdata[20]
  PIN s_axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  586.41 0 586.71 1 ;
    END
  END s_axil_rdata[21]
  PIN s_axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  589.29 0 589.59 1 ;
    END
  END s_axil_rdata[22]
  PIN s_axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  592.17 0 592.47 1 ;
    END
  END s_axil_rdata[23]
  PIN s_axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  595.05 0 595.35 1 ;
    END
  END s_axil_rdata[24]
  PIN s_axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  597.93 0 598.23 1 ;
    END
  END s_axil_rdata[25]
  PIN s_axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  600.81 0 601.11 1 ;
    END
  END s_axil_rdata[26]
  PIN s_axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  603.69 0 603.99 1 ;
    END
  END s_axil_rdata[27]
  PIN s_axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  606.57 0 606.87 1 ;
    END
  END s_axil_rdata[28]
  PIN s_axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  609.45 0 609.75 1 ;
    END
  END s_axil_rdata[29]
  PIN s_axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  525.93 0 526.23 1 ;
    END
  END s_axil_rdata[2]
  PIN s_axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  612.33 0 612.63 1 ;
    END
  END s_axil_rdata[30]
  PIN s_axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  615.21 0 615.51 1 ;
    END
  END s_axil_rdata[31]
  PIN s_axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  528.81 0 529.11 1 ;
    END
  END s_axil_rdata[3]
  PIN s_axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  531.69 0 531.99 1 ;
    END
  END s_axil_rdata[4]
  PIN s_axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  534.57 0 534.87 1 ;
    END
  END s_axil_rdata[5]
  PIN s_axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  537.45 0 537.75 1 ;
    END
  END s_axil_rdata[6]
  PIN s_axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  540.33 0 540.63 1 ;
    END
  END s_axil_rdata[7]
  PIN s_axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  543.21 0 543.51 1 ;
    END
  END s_axil_rdata[8]
  PIN s_axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  546.09 0 546.39 1 ;
    END
  END s_axil_rdata[9]
  PIN s_axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  618.09 0 618.39 1 ;
    END
  END s_axil_rready
  PIN s_axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  620.97 0 621.27 1 ;
    END
  END s_axil_rresp[0]
  PIN s_axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  623.85 0 624.15 1 ;
    END
  END s_axil_rresp[1]
  PIN s_axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  626.73 0 627.03 1 ;
    END
  END s_axil_rvalid
  PIN s_axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  629.61 0 629.91 1 ;
    END
  END s_axil_wdata[0]
  PIN s_axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  658.41 0 658.71 1 ;
    END
  END s_axil_wdata[10]
  PIN s_axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  661.29 0 661.59 1 ;
    END
  END s_axil_wdata[11]
  PIN s_axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  664.17 0 664.47 1 ;
    END
  END s_axil_wdata[12]
  PIN s_axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  667.05 0 667.35 1 ;
    END
  END s_axil_wdata[13]
  PIN s_axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  669.93 0 670.23 1 ;
    END
  END s_axil_wdata[14]
  PIN s_axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  672.81 0 673.11 1 ;
    END
  END s_axil_wdata[15]
  PIN s_axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  675.69 0 675.99 1 ;
    END
  END s_axil_wdata[16]
  PIN s_axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  678.57 0 678.87 1 ;
    END
  END s_axil_wdata[17]
  PIN s_axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  681.45 0 681.75 1 ;
    END
  END s_axil_wdata[18]
  PIN s_axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  684.33 0 684.63 1 ;
    END
  END s_axil_wdata[19]
  PIN s_axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  632.49 0 632.79 1 ;
    END
  END s_axil_wdata[1]
  PIN s_axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  687.21 0 687.51 1 ;
    END
  END s_axil_wdata[20]
  PIN s_axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  690.09 0 690.39 1 ;
    END
  END s_axil_wdata[21]
  PIN s_axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  692.97 0 693.27 1 ;
    END
  END s_axil_wdata[22]
  PIN s_axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  695.85 0 696.15 1 ;
    END
  END s_axil_wdata[23]
  PIN s_axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  698.73 0 699.03 1 ;
    END
  END s_axil_wdata[24]
  PIN s_axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  701.61 0 701.91 1 ;
    END
  END s_axil_wdata[25]
  PIN s_axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  704.49 0 704.79 1 ;
    END
  END s_axil_wdata[26]
  PIN s_axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  707.37 0 707.67 1 ;
    END
  END s_axil_wdata[27]
  PIN s_axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  710.25 0 710.55 1 ;
    END
  END s_axil_wdata[28]
  PIN s_axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  713.13 0 713.43 1 ;
    END
  END s_axil_wdata[29]
  PIN s_axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  635.37 0 635.67 1 ;
    END
  END s_axil_wdata[2]
  PIN s_axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  716.01 0 716.31 1 ;
    END
  END s_axil_wdata[30]
  PIN s_axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  718.89 0 719.19 1 ;
    END
  END s_axil_wdata[31]
  PIN s_axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  638.25 0 638.55 1 ;
    END
  END s_axil_wdata[3]
  PIN s_axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  641.13 0 641.43 1 ;
    END
  END s_axil_wdata[4]
  PIN s_axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  644.01 0 644.31 1 ;
    END
  END s_axil_wdata[5]
  PIN s_axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  646.89 0 647.19 1 ;
    END
  END s_axil_wdata[6]
  PIN s_axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  649.77 0 650.07 1 ;
    END
  END s_axil_wdata[7]
  PIN s_axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  652.65 0 652.95 1 ;
    END
  END s_axil_wdata[8]
  PIN s_axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  655.53 0 655.83 1 ;
    END
  END s_axil_wdata[9]
  PIN s_axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  721.77 0 722.07 1 ;
    END
  END s_axil_wready
  PIN s_axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  724.65 0 724.95 1 ;
    END
  END s_axil_wstrb[0]
  PIN s_axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.53 0 727.83 1 ;
    END
  END s_axil_wstrb[1]
  PIN s_axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  730.41 0 730.71 1 ;
    END
  END s_axil_wstrb[2]
  PIN s_axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  733.29 0 733.59 1 ;
    END
  END s_axil_wstrb[3]
  PIN s_axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  736.17 0 736.47 1 ;
    END
  END s_axil_wvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2036.43 1 2036.73 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2061.63 1 2061.93 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2064.15 1 2064.45 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2066.67 1 2066.97 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2069.19 1 2069.49 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2071.71 1 2072.01 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2074.23 1 2074.53 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2076.75 1 2077.05 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2084.31 1 2084.61 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2086.83 1 2087.13 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2089.35 1 2089.65 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2038.95 1 2039.25 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2091.87 1 2092.17 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2094.39 1 2094.69 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2096.91 1 2097.21 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2099.43 1 2099.73 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2101.95 1 2102.25 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2104.47 1 2104.77 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2106.99 1 2107.29 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2109.51 1 2109.81 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2112.03 1 2112.33 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2114.55 1 2114.85 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2041.47 1 2041.77 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2117.07 1 2117.37 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2119.59 1 2119.89 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2043.99 1 2044.29 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2046.51 1 2046.81 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2049.03 1 2049.33 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2051.55 1 2051.85 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2054.07 1 2054.37 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2056.59 1 2056.89 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2059.11 1 2059.41 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2122.11 1 2122.41 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2124.63 1 2124.93 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2127.15 1 2127.45 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  759.21 0 759.51 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  762.09 0 762.39 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  764.97 0 765.27 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  767.85 0 768.15 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  770.73 0 771.03 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  773.61 0 773.91 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  776.49 0 776.79 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  779.37 0 779.67 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  782.25 0 782.55 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  785.13 0 785.43 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  788.01 0 788.31 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  790.89 0 791.19 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  793.77 0 794.07 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  796.65 0 796.95 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  799.53 0 799.83 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  802.41 0 802.71 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  805.29 0 805.59 1 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  808.17 0 808.47 1 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 3634.04 590.8 3654.04 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 2820.92 590.8 2840.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 2007.8 590.8 2027.8 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 1194.68 590.8 1214.68 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 381.56 590.8 401.56 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 3664.04 590.8 3684.04 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 2850.92 590.8 2870.92 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 2037.8 590.8 2057.8 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 1224.68 590.8 1244.68 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  570.8 411.56 590.8 431.56 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.0 0.0 1161.6 4065.6 ;
    LAYER Metal2 ;
     RECT  0.0 0.0 424.65 1.48 ;
     RECT  425.91 0.0 427.53 1.48 ;
     RECT  428.79 0.0 430.41 1.48 ;
     RECT  431.67 0.0 433.29 1.48 ;
     RECT  434.55 0.0 436.17 1.48 ;
     RECT  437.43 0.0 439.05 1.48 ;
     RECT  440.31 0.0 441.93 1.48 ;
     RECT  443.19 0.0 444.81 1.48 ;
     RECT  446.07 0.0 447.69 1.48 ;
     RECT  448.95 0.0 450.57 1.48 ;
     RECT  451.83 0.0 453.45 1.48 ;
     RECT  454.71 0.0 456.33 1.48 ;
     RECT  457.59 0.0 459.21 1.48 ;
     RECT  460.47 0.0 462.09 1.48 ;
     RECT  463.35 0.0 464.97 1.48 ;
     RECT  466.23 0.0 467.85 1.48 ;
     RECT  469.11 0.0 470.73 1.48 ;
     RECT  471.99 0.0 473.61 1.48 ;
     RECT  474.87 0.0 476.49 1.48 ;
     RECT  477.75 0.0 479.37 1.48 ;
     RECT  480.63 0.0 482.25 1.48 ;
     RECT  483.51 0.0 485.13 1.48 ;
     RECT  486.39 0.0 488.01 1.48 ;
     RECT  489.27 0.0 490.89 1.48 ;
     RECT  492.15 0.0 493.77 1.48 ;
     RECT  495.03 0.0 496.65 1.48 ;
     RECT  497.91 0.0 499.53 1.48 ;
     RECT  500.79 0.0 502.41 1.48 ;
     RECT  503.67 0.0 505.29 1.48 ;
     RECT  506.55 0.0 508.17 1.48 ;
     RECT  509.43 0.0 511.05 1.48 ;
     RECT  512.31 0.0 513.93 1.48 ;
     RECT  515.19 0.0 516.81 1.48 ;
     RECT  518.07 0.0 519.69 1.48 ;
     RECT  520.95 0.0 522.57 1.48 ;
     RECT  523.83 0.0 525.45 1.48 ;
     RECT  526.71 0.0 528.33 1.48 ;
     RECT  529.59 0.0 531.21 1.48 ;
     RECT  532.47 0.0 534.09 1.48 ;
     RECT  535.35 0.0 536.97 1.48 ;
     RECT  538.23 0.0 539.85 1.48 ;
     RECT  541.11 0.0 542.73 1.48 ;
     RECT  543.99 0.0 545.61 1.48 ;
     RECT  546.87 0.0 548.49 1.48 ;
     RECT  549.75 0.0 551.37 1.48 ;
     RECT  552.63 0.0 554.25 1.48 ;
     RECT  555.51 0.0 557.13 1.48 ;
     RECT  558.39 0.0 560.01 1.48 ;
     RECT  561.27 0.0 562.89 1.48 ;
     RECT  564.15 0.0 565.77 1.48 ;
     RECT  567.03 0.0 568.65 1.48 ;
     RECT  569.91 0.0 571.53 1.48 ;
     RECT  572.79 0.0 574.41 1.48 ;
     RECT  575.67 0.0 577.29 1.48 ;
     RECT  578.55 0.0 580.17 1.48 ;
     RECT  581.43 0.0 583.05 1.48 ;
     RECT  584.31 0.0 585.93 1.48 ;
     RECT  587.19 0.0 588.81 1.48 ;
     RECT  590.07 0.0 591.69 1.48 ;
     RECT  592.95 0.0 594.57 1.48 ;
     RECT  595.83 0.0 597.45 1.48 ;
     RECT  598.71 0.0 600.33 1.48 ;
     RECT  601.59 0.0 603.21 1.48 ;
     RECT  604.47 0.0 606.09 1.48 ;
     RECT  607.35 0.0 608.97 1.48 ;
     RECT  610.23 0.0 611.85 1.48 ;
     RECT  613.11 0.0 614.73 1.48 ;
     RECT  615.99 0.0 617.61 1.48 ;
     RECT  618.87 0.0 620.49 1.48 ;
     RECT  621.75 0.0 623.37 1.48 ;
     RECT  624.63 0.0 626.25 1.48 ;
     RECT  627.51 0.0 629.13 1.48 ;
     RECT  630.39 0.0 632.01 1.48 ;
     RECT  633.27 0.0 634.89 1.48 ;
     RECT  636.15 0.0 637.77 1.48 ;
     RECT  639.03 0.0 640.65 1.48 ;
     RECT  641.91 0.0 643.53 1.48 ;
     RECT  644.79 0.0 646.41 1.48 ;
     RECT  647.67 0.0 649.29 1.48 ;
     RECT  650.55 0.0 652.17 1.48 ;
     RECT  653.43 0.0 655.05 1.48 ;
     RECT  656.31 0.0 657.93 1.48 ;
     RECT  659.19 0.0 660.81 1.48 ;
     RECT  662.07 0.0 663.69 1.48 ;
     RECT  664.95 0.0 666.57 1.48 ;
     RECT  667.83 0.0 669.45 1.48 ;
     RECT  670.71 0.0 672.33 1.48 ;
     RECT  673.59 0.0 675.21 1.48 ;
     RECT  676.47 0.0 678.09 1.48 ;
     RECT  679.35 0.0 680.97 1.48 ;
     RECT  682.23 0.0 683.85 1.48 ;
     RECT  685.11 0.0 686.73 1.48 ;
     RECT  687.99 0.0 689.61 1.48 ;
     RECT  690.87 0.0 692.49 1.48 ;
     RECT  693.75 0.0 695.37 1.48 ;
     RECT  696.63 0.0 698.25 1.48 ;
     RECT  699.51 0.0 701.13 1.48 ;
     RECT  702.39 0.0 704.01 1.48 ;
     RECT  705.27 0.0 706.89 1.48 ;
     RECT  708.15 0.0 709.77 1.48 ;
     RECT  711.03 0.0 712.65 1.48 ;
     RECT  713.91 0.0 715.53 1.48 ;
     RECT  716.79 0.0 718.41 1.48 ;
     RECT  719.67 0.0 721.29 1.48 ;
     RECT  722.55 0.0 724.17 1.48 ;
     RECT  725.43 0.0 727.05 1.48 ;
     RECT  728.31 0.0 729.93 1.48 ;
     RECT  731.19 0.0 732.81 1.48 ;
     RECT  734.07 0.0 735.69 1.48 ;
     RECT  736.95 0.0 758.73 1.48 ;
     RECT  759.99 0.0 761.61 1.48 ;
     RECT  762.87 0.0 764.49 1.48 ;
     RECT  765.75 0.0 767.37 1.48 ;
     RECT  768.63 0.0 770.25 1.48 ;
     RECT  771.51 0.0 773.13 1.48 ;
     RECT  774.39 0.0 776.01 1.48 ;
     RECT  777.27 0.0 778.89 1.48 ;
     RECT  780.15 0.0 781.77 1.48 ;
     RECT  783.03 0.0 784.65 1.48 ;
     RECT  785.91 0.0 787.53 1.48 ;
     RECT  788.79 0.0 790.41 1.48 ;
     RECT  791.67 0.0 793.29 1.48 ;
     RECT  794.55 0.0 796.17 1.48 ;
     RECT  797.43 0.0 799.05 1.48 ;
     RECT  800.31 0.0 801.93 1.48 ;
     RECT  803.19 0.0 804.81 1.48 ;
     RECT  806.07 0.0 807.69 1.48 ;
     RECT  808.95 0.0 1161.6 1.48 ;
     RECT  0.0 1.48 1161.6 4065.6 ;
     RECT  614.73 0.74 614.98 0.94 ;
     RECT  614.78 0.74 614.98 1.48 ;
     RECT  594.57 0.74 594.82 0.94 ;
     RECT  594.62 0.74 594.82 1.48 ;
     RECT  704.01 0.74 704.26 0.94 ;
     RECT  704.06 0.74 704.26 1.48 ;
     RECT  701.13 0.74 701.38 0.94 ;
     RECT  701.18 0.74 701.38 1.48 ;
    LAYER Metal3 ;
     RECT  0.0 0.0 1161.6 2036.01 ;
     RECT  1.42 2036.01 1161.6 2037.15 ;
     RECT  0.0 2037.15 1161.6 2038.53 ;
     RECT  1.42 2038.53 1160.18 2039.67 ;
     RECT  0.0 2039.67 1161.6 2041.05 ;
     RECT  1.42 2041.05 1160.18 2042.19 ;
     RECT  0.0 2042.19 1161.6 2043.57 ;
     RECT  1.42 2043.57 1160.18 2044.71 ;
     RECT  0.0 2044.71 1161.6 2046.09 ;
     RECT  1.42 2046.09 1160.18 2047.23 ;
     RECT  0.0 2047.23 1161.6 2048.61 ;
     RECT  1.42 2048.61 1160.18 2049.75 ;
     RECT  0.0 2049.75 1161.6 2051.13 ;
     RECT  1.42 2051.13 1160.18 2052.27 ;
     RECT  0.0 2052.27 1161.6 2053.65 ;
     RECT  1.42 2053.65 1160.18 2054.79 ;
     RECT  0.0 2054.79 1161.6 2056.17 ;
     RECT  1.42 2056.17 1160.18 2057.31 ;
     RECT  0.0 2057.31 1161.6 2058.69 ;
     RECT  1.42 2058.69 1160.18 2059.83 ;
     RECT  0.0 2059.83 1161.6 2061.21 ;
     RECT  1.42 2061.21 1160.18 2062.35 ;
     RECT  0.0 2062.35 1161.6 2063.73 ;
     RECT  1.42 2063.73 1160.18 2064.87 ;
     RECT  0.0 2064.87 1161.6 2066.25 ;
     RECT  1.42 2066.25 1160.18 2067.39 ;
     RECT  0.0 2067.39 1161.6 2068.77 ;
     RECT  1.42 2068.77 1160.18 2069.91 ;
     RECT  0.0 2069.91 1161.6 2071.29 ;
     RECT  1.42 2071.29 1160.18 2072.43 ;
     RECT  0.0 2072.43 1161.6 2073.81 ;
     RECT  1.42 2073.81 1160.18 2074.95 ;
     RECT  0.0 2074.95 1161.6 2076.33 ;
     RECT  1.42 2076.33 1160.18 2077.47 ;
     RECT  0.0 2077.47 1161.6 2078.85 ;
     RECT  1.42 2078.85 1160.18 2079.99 ;
     RECT  0.0 2079.99 1161.6 2081.37 ;
     RECT  1.42 2081.37 1160.18 2082.51 ;
     RECT  0.0 2082.51 1161.6 2083.89 ;
     RECT  1.42 2083.89 1160.18 2085.03 ;
     RECT  0.0 2085.03 1161.6 2086.41 ;
     RECT  1.42 2086.41 1160.18 2087.55 ;
     RECT  0.0 2087.55 1161.6 2088.93 ;
     RECT  1.42 2088.93 1160.18 2090.07 ;
     RECT  0.0 2090.07 1161.6 2091.45 ;
     RECT  1.42 2091.45 1160.18 2092.59 ;
     RECT  0.0 2092.59 1161.6 2093.97 ;
     RECT  1.42 2093.97 1160.18 2095.11 ;
     RECT  0.0 2095.11 1161.6 2096.49 ;
     RECT  1.42 2096.49 1160.18 2097.63 ;
     RECT  0.0 2097.63 1161.6 2099.01 ;
     RECT  1.42 2099.01 1160.18 2100.15 ;
     RECT  0.0 2100.15 1161.6 2101.53 ;
     RECT  1.42 2101.53 1160.18 2102.67 ;
     RECT  0.0 2102.67 1161.6 2104.05 ;
     RECT  1.42 2104.05 1160.18 2105.19 ;
     RECT  0.0 2105.19 1161.6 2106.57 ;
     RECT  1.42 2106.57 1160.18 2107.71 ;
     RECT  0.0 2107.71 1161.6 2109.09 ;
     RECT  1.42 2109.09 1160.18 2110.23 ;
     RECT  0.0 2110.23 1161.6 2111.61 ;
     RECT  1.42 2111.61 1160.18 2112.75 ;
     RECT  0.0 2112.75 1161.6 2114.13 ;
     RECT  1.42 2114.13 1160.18 2115.27 ;
     RECT  0.0 2115.27 1161.6 2116.65 ;
     RECT  1.42 2116.65 1160.18 2117.79 ;
     RECT  0.0 2117.79 1161.6 2119.17 ;
     RECT  1.42 2119.17 1160.18 2120.31 ;
     RECT  0.0 2120.31 1161.6 2121.69 ;
     RECT  1.42 2121.69 1160.18 2122.83 ;
     RECT  0.0 2122.83 1161.6 2124.21 ;
     RECT  1.42 2124.21 1160.18 2125.35 ;
     RECT  0.0 2125.35 1161.6 2126.73 ;
     RECT  1.42 2126.73 1161.6 2127.87 ;
     RECT  0.0 2127.87 1161.6 4065.6 ;
    LAYER Metal4 ;
     RECT  0.0 0.0 1161.6 4065.6 ;
    LAYER Metal5 ;
     RECT  0.0 0.0 1161.6 4065.6 ;
    LAYER TopMetal1 ;
     RECT  0.0 0.0 1161.6 4065.6 ;
    LAYER TopMetal2 ;
     RECT  0.0 0.0 1161.6 377.56 ;
     RECT  0.0 377.56 566.8 405.56 ;
     RECT  594.8 377.56 1161.6 405.56 ;
     RECT  0.0 405.56 1161.6 407.56 ;
     RECT  0.0 407.56 566.8 435.56 ;
     RECT  594.8 407.56 1161.6 435.56 ;
     RECT  0.0 435.56 1161.6 1190.68 ;
     RECT  0.0 1190.68 566.8 1218.68 ;
     RECT  594.8 1190.68 1161.6 1218.68 ;
     RECT  0.0 1218.68 1161.6 1220.68 ;
     RECT  0.0 1220.68 566.8 1248.68 ;
     RECT  594.8 1220.68 1161.6 1248.68 ;
     RECT  0.0 1248.68 1161.6 2003.8 ;
     RECT  0.0 2003.8 566.8 2031.8 ;
     RECT  594.8 2003.8 1161.6 2031.8 ;
     RECT  0.0 2031.8 1161.6 2033.8 ;
     RECT  0.0 2033.8 566.8 2061.8 ;
     RECT  594.8 2033.8 1161.6 2061.8 ;
     RECT  0.0 2061.8 1161.6 2816.92 ;
     RECT  0.0 2816.92 566.8 2844.92 ;
     RECT  594.8 2816.92 1161.6 2844.92 ;
     RECT  0.0 2844.92 1161.6 2846.92 ;
     RECT  0.0 2846.92 566.8 2874.92 ;
     RECT  594.8 2846.92 1161.6 2874.92 ;
     RECT  0.0 2874.92 1161.6 3630.04 ;
     RECT  0.0 3630.04 566.8 3658.04 ;
     RECT  594.8 3630.04 1161.6 3658.04 ;
     RECT  0.0 3658.04 1161.6 3660.04 ;
     RECT  0.0 3660.04 566.8 3688.04 ;
     RECT  594.8 3660.04 1161.6 3688.04 ;
     RECT  0.0 3688.04 1161.6 4065.6 ;
  END
END lavenham_mcc
END LIBRARY
