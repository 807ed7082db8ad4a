VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lavenham_mcc
  FOREIGN lavenham_mcc 0 0 ;
  CLASS BLOCK ;
  SIZE 1183.2 BY 4141.2 ;
  PIN axil_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  588.81 0 589.11 1 ;
    END
  END axil_clk
  PIN axil_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  591.69 0 591.99 1 ;
    END
  END axil_rst_n
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2117.07 1183.2 2117.37 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2119.59 1183.2 2119.89 ;
    END
  END core_rst_n
  PIN duc_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2076.75 1183.2 2077.05 ;
    END
  END duc_data[0]
  PIN duc_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2101.95 1183.2 2102.25 ;
    END
  END duc_data[10]
  PIN duc_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2104.47 1183.2 2104.77 ;
    END
  END duc_data[11]
  PIN duc_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2106.99 1183.2 2107.29 ;
    END
  END duc_data[12]
  PIN duc_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2109.51 1183.2 2109.81 ;
    END
  END duc_data[13]
  PIN duc_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2112.03 1183.2 2112.33 ;
    END
  END duc_data[14]
  PIN duc_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2114.55 1183.2 2114.85 ;
    END
  END duc_data[15]
  PIN duc_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2122.11 1183.2 2122.41 ;
    END
  END duc_data[16]
  PIN duc_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2124.63 1183.2 2124.93 ;
    END
  END duc_data[17]
  PIN duc_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2127.15 1183.2 2127.45 ;
    END
  END duc_data[18]
  PIN duc_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2129.67 1183.2 2129.97 ;
    END
  END duc_data[19]
  PIN duc_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2079.27 1183.2 2079.57 ;
    END
  END duc_data[1]
  PIN duc_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2132.19 1183.2 2132.49 ;
    END
  END duc_data[20]
  PIN duc_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2134.71 1183.2 2135.01 ;
    END
  END duc_data[21]
  PIN duc_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2137.23 1183.2 2137.53 ;
    END
  END duc_data[22]
  PIN duc_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2139.75 1183.2 2140.05 ;
    END
  END duc_data[23]
  PIN duc_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2142.27 1183.2 2142.57 ;
    END
  END duc_data[24]
  PIN duc_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2144.79 1183.2 2145.09 ;
    END
  END duc_data[25]
  PIN duc_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2147.31 1183.2 2147.61 ;
    END
  END duc_data[26]
  PIN duc_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2149.83 1183.2 2150.13 ;
    END
  END duc_data[27]
  PIN duc_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2152.35 1183.2 2152.65 ;
    END
  END duc_data[28]
  PIN duc_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2154.87 1183.2 2155.17 ;
    END
  END duc_data[29]
  PIN duc_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2081.79 1183.2 2082.09 ;
    END
  END duc_data[2]
  PIN duc_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2157.39 1183.2 2157.69 ;
    END
  END duc_data[30]
  PIN duc_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2159.91 1183.2 2160.21 ;
    END
  END duc_data[31]
  PIN duc_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2084.31 1183.2 2084.61 ;
    END
  END duc_data[3]
  PIN duc_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2086.83 1183.2 2087.13 ;
    END
  END duc_data[4]
  PIN duc_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2089.35 1183.2 2089.65 ;
    END
  END duc_data[5]
  PIN duc_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2091.87 1183.2 2092.17 ;
    END
  END duc_data[6]
  PIN duc_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2094.39 1183.2 2094.69 ;
    END
  END duc_data[7]
  PIN duc_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2096.91 1183.2 2097.21 ;
    END
  END duc_data[8]
  PIN duc_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2099.43 1183.2 2099.73 ;
    END
  END duc_data[9]
  PIN duc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1182.2 2162.43 1183.2 2162.73 ;
    END
  END duc_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  436.17 0 436.47 1 ;
    END
  END irq
  PIN pkt_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2117.07 1 2117.37 ;
    END
  END pkt_clk
  PIN pkt_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2119.59 1 2119.89 ;
    END
  END pkt_rst_n
  PIN s_axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  439.05 0 439.35 1 ;
    END
  END s_axil_araddr[0]
  PIN s_axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  467.85 0 468.15 1 ;
    END
  END s_axil_araddr[10]
  PIN s_axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  470.73 0 471.03 1 ;
    END
  END s_axil_araddr[11]
  PIN s_axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  441.93 0 442.23 1 ;
    END
  END s_axil_araddr[1]
  PIN s_axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  444.81 0 445.11 1 ;
    END
  END s_axil_araddr[2]
  PIN s_axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  447.69 0 447.99 1 ;
    END
  END s_axil_araddr[3]
  PIN s_axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  450.57 0 450.87 1 ;
    END
  END s_axil_araddr[4]
  PIN s_axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  453.45 0 453.75 1 ;
    END
  END s_axil_araddr[5]
  PIN s_axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  456.33 0 456.63 1 ;
    END
  END s_axil_araddr[6]
  PIN s_axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  459.21 0 459.51 1 ;
    END
  END s_axil_araddr[7]
  PIN s_axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  462.09 0 462.39 1 ;
    END
  END s_axil_araddr[8]
  PIN s_axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  464.97 0 465.27 1 ;
    END
  END s_axil_araddr[9]
  PIN s_axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  473.61 0 473.91 1 ;
    END
  END s_axil_arready
  PIN s_axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  476.49 0 476.79 1 ;
    END
  END s_axil_arvalid
  PIN s_axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  479.37 0 479.67 1 ;
    END
  END s_axil_awaddr[0]
  PIN s_axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  508.17 0 508.47 1 ;
    END
  END s_axil_awaddr[10]
  PIN s_axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  511.05 0 511.35 1 ;
    END
  END s_axil_awaddr[11]
  PIN s_axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  482.25 0 482.55 1 ;
    END
  END s_axil_awaddr[1]
  PIN s_axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  485.13 0 485.43 1 ;
    END
  END s_axil_awaddr[2]
  PIN s_axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  488.01 0 488.31 1 ;
    END
  END s_axil_awaddr[3]
  PIN s_axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  490.89 0 491.19 1 ;
    END
  END s_axil_awaddr[4]
  PIN s_axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  493.77 0 494.07 1 ;
    END
  END s_axil_awaddr[5]
  PIN s_axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  496.65 0 496.95 1 ;
    END
  END s_axil_awaddr[6]
  PIN s_axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  499.53 0 499.83 1 ;
    END
  END s_axil_awaddr[7]
  PIN s_axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  502.41 0 502.71 1 ;
    END
  END s_axil_awaddr[8]
  PIN s_axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  505.29 0 505.59 1 ;
    END
  END s_axil_awaddr[9]
  PIN s_axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  513.93 0 514.23 1 ;
    END
  END s_axil_awready
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  516.81 0 517.11 1 ;
    END
  END s_axil_awvalid
  PIN s_axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  519.69 0 519.99 1 ;
    END
  END s_axil_bready
  PIN s_axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  522.57 0 522.87 1 ;
    END
  END s_axil_bresp[0]
  PIN s_axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  525.45 0 525.75 1 ;
    END
  END s_axil_bresp[1]
  PIN s_axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  528.33 0 528.63 1 ;
    END
  END s_axil_bvalid
  PIN s_axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  531.21 0 531.51 1 ;
    END
  END s_axil_rdata[0]
  PIN s_axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  560.01 0 560.31 1 ;
    END
  END s_axil_rdata[10]
  PIN s_axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  562.89 0 563.19 1 ;
    END
  END s_axil_rdata[11]
  PIN s_axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  565.77 0 566.07 1 ;
    END
  END s_axil_rdata[12]
  PIN s_axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  568.65 0 568.95 1 ;
    END
  END s_axil_rdata[13]
  PIN s_axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  571.53 0 571.83 1 ;
    END
  END s_axil_rdata[14]
  PIN s_axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  574.41 0 574.71 1 ;
    END
  END s_axil_rdata[15]
  PIN s_axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  577.29 0 577.59 1 ;
    END
  END s_axil_rdata[16]
  PIN s_axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  580.17 0 580.47 1 ;
    END
  END s_axil_rdata[17]
  PIN s_axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  583.05 0 583.35 1 ;
    END
  END s_axil_rdata[18]
  PIN s_axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  585.93 0 586.23 1 ;
    END
  END s_axil_rdata[19]
  PIN s_axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  534.09 0 534.39 1 ;
    END
  END s_axil_rdata[1]
  PIN s_axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  594.57 0 594.87 1 ;
    END
  END s_axil_rdata[20]
  PIN s_axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  597.45 0 597.75 1 ;
    END
  END s_axil_rdata[21]
  PIN s_axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  600.33 0 600.63 1 ;
    END
  END s_axil_rdata[22]
  PIN s_axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  603.21 0 603.51 1 ;
    END
  END s_axil_rdata[23]
  PIN s_axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  606.09 0 606.39 1 ;
    END
  END s_axil_rdata[24]
  PIN s_axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  608.97 0 609.27 1 ;
    END
  END s_axil_rdata[25]
  PIN s_axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  611.85 0 612.15 1 ;
    END
  END s_axil_rdata[26]
  PIN s_axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  614.73 0 615.03 1 ;
    END
  END s_axil_rdata[27]
  PIN s_axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  617.61 0 617.91 1 ;
    END
  END s_axil_rdata[28]
  PIN s_axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  620.49 0 620.79 1 ;
    END
  END s_axil_rdata[29]
  PIN s_axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  536.97 0 537.27 1 ;
    END
  END s_axil_rdata[2]
  PIN s_axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  623.37 0 623.67 1 ;
    END
  END s_axil_rdata[30]
  PIN s_axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  626.25 0 626.55 1 ;
    END
  END s_axil_rdata[31]
  PIN s_axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  539.85 0 540.15 1 ;
    END
  END s_axil_rdata[3]
  PIN s_axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  542.73 0 543.03 1 ;
    END
  END s_axil_rdata[4]
  PIN s_axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  545.61 0 545.91 1 ;
    END
  END s_axil_rdata[5]
  PIN s_axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  548.49 0 548.79 1 ;
    END
  END s_axil_rdata[6]
  PIN s_axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  551.37 0 551.67 1 ;
    END
  END s_axil_rdata[7]
  PIN s_axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  554.25 0 554.55 1 ;
    END
  END s_axil_rdata[8]
  PIN s_axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  557.13 0 557.43 1 ;
    END
  END s_axil_rdata[9]
  PIN s_axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  629.13 0 629.43 1 ;
    END
  END s_axil_rready
  PIN s_axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  632.01 0 632.31 1 ;
    END
  END s_axil_rresp[0]
  PIN s_axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  634.89 0 635.19 1 ;
    END
  END s_axil_rresp[1]
  PIN s_axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  637.77 0 638.07 1 ;
    END
  END s_axil_rvalid
  PIN s_axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  640.65 0 640.95 1 ;
    END
  END s_axil_wdata[0]
  PIN s_axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  669.45 0 669.75 1 ;
    END
  END s_axil_wdata[10]
  PIN s_axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  672.33 0 672.63 1 ;
    END
  END s_axil_wdata[11]
  PIN s_axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  675.21 0 675.51 1 ;
    END
  END s_axil_wdata[12]
  PIN s_axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  678.09 0 678.39 1 ;
    END
  END s_axil_wdata[13]
  PIN s_axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  680.97 0 681.27 1 ;
    END
  END s_axil_wdata[14]
  PIN s_axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  683.85 0 684.15 1 ;
    END
  END s_axil_wdata[15]
  PIN s_axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  686.73 0 687.03 1 ;
    END
  END s_axil_wdata[16]
  PIN s_axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  689.61 0 689.91 1 ;
    END
  END s_axil_wdata[17]
  PIN s_axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  692.49 0 692.79 1 ;
    END
  END s_axil_wdata[18]
  PIN s_axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  695.37 0 695.67 1 ;
    END
  END s_axil_wdata[19]
  PIN s_axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  643.53 0 643.83 1 ;
    END
  END s_axil_wdata[1]
  PIN s_axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  698.25 0 698.55 1 ;
    END
  END s_axil_wdata[20]
  PIN s_axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  701.13 0 701.43 1 ;
    END
  END s_axil_wdata[21]
  PIN s_axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  704.01 0 704.31 1 ;
    END
  END s_axil_wdata[22]
  PIN s_axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  706.89 0 707.19 1 ;
    END
  END s_axil_wdata[23]
  PIN s_axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  709.77 0 710.07 1 ;
    END
  END s_axil_wdata[24]
  PIN s_axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  712.65 0 712.95 1 ;
    END
  END s_axil_wdata[25]
  PIN s_axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  715.53 0 715.83 1 ;
    END
  END s_axil_wdata[26]
  PIN s_axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  718.41 0 718.71 1 ;
    END
  END s_axil_wdata[27]
  PIN s_axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  721.29 0 721.59 1 ;
    END
  END s_axil_wdata[28]
  PIN s_axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  724.17 0 724.47 1 ;
    END
  END s_axil_wdata[29]
  PIN s_axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  646.41 0 646.71 1 ;
    END
  END s_axil_wdata[2]
  PIN s_axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  727.05 0 727.35 1 ;
    END
  END s_axil_wdata[30]
  PIN s_axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  729.93 0 730.23 1 ;
    END
  END s_axil_wdata[31]
  PIN s_axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  649.29 0 649.59 1 ;
    END
  END s_axil_wdata[3]
  PIN s_axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  652.17 0 652.47 1 ;
    END
  END s_axil_wdata[4]
  PIN s_axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  655.05 0 655.35 1 ;
    END
  END s_axil_wdata[5]
  PIN s_axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  657.93 0 658.23 1 ;
    END
  END s_axil_wdata[6]
  PIN s_axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  660.81 0 661.11 1 ;
    END
  END s_axil_wdata[7]
  PIN s_axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  663.69 0 663.99 1 ;
    END
  END s_axil_wdata[8]
  PIN s_axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  666.57 0 666.87 1 ;
    END
  END s_axil_wdata[9]
  PIN s_axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  732.81 0 733.11 1 ;
    END
  END s_axil_wready
  PIN s_axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  735.69 0 735.99 1 ;
    END
  END s_axil_wstrb[0]
  PIN s_axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  738.57 0 738.87 1 ;
    END
  END s_axil_wstrb[1]
  PIN s_axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  741.45 0 741.75 1 ;
    END
  END s_axil_wstrb[2]
  PIN s_axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  744.33 0 744.63 1 ;
    END
  END s_axil_wstrb[3]
  PIN s_axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  747.21 0 747.51 1 ;
    END
  END s_axil_wvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2074.23 1 2074.53 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2099.43 1 2099.73 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2101.95 1 2102.25 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2104.47 1 2104.77 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2106.99 1 2107.29 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2109.51 1 2109.81 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2112.03 1 2112.33 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2114.55 1 2114.85 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2122.11 1 2122.41 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2124.63 1 2124.93 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2127.15 1 2127.45 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2076.75 1 2077.05 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2129.67 1 2129.97 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2132.19 1 2132.49 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2134.71 1 2135.01 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2137.23 1 2137.53 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2139.75 1 2140.05 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2142.27 1 2142.57 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2144.79 1 2145.09 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2147.31 1 2147.61 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2149.83 1 2150.13 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2152.35 1 2152.65 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2079.27 1 2079.57 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2154.87 1 2155.17 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2157.39 1 2157.69 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2081.79 1 2082.09 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2084.31 1 2084.61 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2086.83 1 2087.13 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2089.35 1 2089.65 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2091.87 1 2092.17 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2094.39 1 2094.69 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2096.91 1 2097.21 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2159.91 1 2160.21 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2162.43 1 2162.73 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2164.95 1 2165.25 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  769.77 0 770.07 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  772.65 0 772.95 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  775.53 0 775.83 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  778.41 0 778.71 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  781.29 0 781.59 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  784.17 0 784.47 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  787.05 0 787.35 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  789.93 0 790.23 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  792.81 0 793.11 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  795.69 0 795.99 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  798.57 0 798.87 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  801.45 0 801.75 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  804.33 0 804.63 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  807.21 0 807.51 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  810.09 0 810.39 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  812.97 0 813.27 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  815.85 0 816.15 1 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  818.73 0 819.03 1 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 3702.08 601.6 3722.08 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 2873.84 601.6 2893.84 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 2045.6 601.6 2065.6 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 1217.36 601.6 1237.36 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 389.12 601.6 409.12 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 3732.08 601.6 3752.08 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 2903.84 601.6 2923.84 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 2075.6 601.6 2095.6 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 1247.36 601.6 1267.36 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  581.6 419.12 601.6 439.12 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.0 0.0 1183.2 4141.2 ;
    LAYER Metal2 ;
     RECT  0.0 0.0 435.69 1.48 ;
     RECT  436.95 0.0 438.57 1.48 ;
     RECT  439.83 0.0 441.45 1.48 ;
     RECT  442.71 0.0 444.33 1.48 ;
     RECT  445.59 0.0 447.21 1.48 ;
     RECT  448.47 0.0 450.09 1.48 ;
     RECT  451.35 0.0 452.97 1.48 ;
     RECT  454.23 0.0 455.85 1.48 ;
     RECT  457.11 0.0 458.73 1.48 ;
     RECT  459.99 0.0 461.61 1.48 ;
     RECT  462.87 0.0 464.49 1.48 ;
     RECT  465.75 0.0 467.37 1.48 ;
     RECT  468.63 0.0 470.25 1.48 ;
     RECT  471.51 0.0 473.13 1.48 ;
     RECT  474.39 0.0 476.01 1.48 ;
     RECT  477.27 0.0 478.89 1.48 ;
     RECT  480.15 0.0 481.77 1.48 ;
     RECT  483.03 0.0 484.65 1.48 ;
     RECT  485.91 0.0 487.53 1.48 ;
     RECT  488.79 0.0 490.41 1.48 ;
     RECT  491.67 0.0 493.29 1.48 ;
     RECT  494.55 0.0 496.17 1.48 ;
     RECT  497.43 0.0 499.05 1.48 ;
     RECT  500.31 0.0 501.93 1.48 ;
     RECT  503.19 0.0 504.81 1.48 ;
     RECT  506.07 0.0 507.69 1.48 ;
     RECT  508.95 0.0 510.57 1.48 ;
     RECT  511.83 0.0 513.45 1.48 ;
     RECT  514.71 0.0 516.33 1.48 ;
     RECT  517.59 0.0 519.21 1.48 ;
     RECT  520.47 0.0 522.09 1.48 ;
     RECT  523.35 0.0 524.97 1.48 ;
     RECT  526.23 0.0 527.85 1.48 ;
     RECT  529.11 0.0 530.73 1.48 ;
     RECT  531.99 0.0 533.61 1.48 ;
     RECT  534.87 0.0 536.49 1.48 ;
     RECT  537.75 0.0 539.37 1.48 ;
     RECT  540.63 0.0 542.25 1.48 ;
     RECT  543.51 0.0 545.13 1.48 ;
     RECT  546.39 0.0 548.01 1.48 ;
     RECT  549.27 0.0 550.89 1.48 ;
     RECT  552.15 0.0 553.77 1.48 ;
     RECT  555.03 0.0 556.65 1.48 ;
     RECT  557.91 0.0 559.53 1.48 ;
     RECT  560.79 0.0 562.41 1.48 ;
     RECT  563.67 0.0 565.29 1.48 ;
     RECT  566.55 0.0 568.17 1.48 ;
     RECT  569.43 0.0 571.05 1.48 ;
     RECT  572.31 0.0 573.93 1.48 ;
     RECT  575.19 0.0 576.81 1.48 ;
     RECT  578.07 0.0 579.69 1.48 ;
     RECT  580.95 0.0 582.57 1.48 ;
     RECT  583.83 0.0 585.45 1.48 ;
     RECT  586.71 0.0 588.33 1.48 ;
     RECT  589.59 0.0 591.21 1.48 ;
     RECT  592.47 0.0 594.09 1.48 ;
     RECT  595.35 0.0 596.97 1.48 ;
     RECT  598.23 0.0 599.85 1.48 ;
     RECT  601.11 0.0 602.73 1.48 ;
     RECT  603.99 0.0 605.61 1.48 ;
     RECT  606.87 0.0 608.49 1.48 ;
     RECT  609.75 0.0 611.37 1.48 ;
     RECT  612.63 0.0 614.25 1.48 ;
     RECT  615.51 0.0 617.13 1.48 ;
     RECT  618.39 0.0 620.01 1.48 ;
     RECT  621.27 0.0 622.89 1.48 ;
     RECT  624.15 0.0 625.77 1.48 ;
     RECT  627.03 0.0 628.65 1.48 ;
     RECT  629.91 0.0 631.53 1.48 ;
     RECT  632.79 0.0 634.41 1.48 ;
     RECT  635.67 0.0 637.29 1.48 ;
     RECT  638.55 0.0 640.17 1.48 ;
     RECT  641.43 0.0 643.05 1.48 ;
     RECT  644.31 0.0 645.93 1.48 ;
     RECT  647.19 0.0 648.81 1.48 ;
     RECT  650.07 0.0 651.69 1.48 ;
     RECT  652.95 0.0 654.57 1.48 ;
     RECT  655.83 0.0 657.45 1.48 ;
     RECT  658.71 0.0 660.33 1.48 ;
     RECT  661.59 0.0 663.21 1.48 ;
     RECT  664.47 0.0 666.09 1.48 ;
     RECT  667.35 0.0 668.97 1.48 ;
     RECT  670.23 0.0 671.85 1.48 ;
     RECT  673.11 0.0 674.73 1.48 ;
     RECT  675.99 0.0 677.61 1.48 ;
     RECT  678.87 0.0 680.49 1.48 ;
     RECT  681.75 0.0 683.37 1.48 ;
     RECT  684.63 0.0 686.25 1.48 ;
     RECT  687.51 0.0 689.13 1.48 ;
     RECT  690.39 0.0 692.01 1.48 ;
     RECT  693.27 0.0 694.89 1.48 ;
     RECT  696.15 0.0 697.77 1.48 ;
     RECT  699.03 0.0 700.65 1.48 ;
     RECT  701.91 0.0 703.53 1.48 ;
     RECT  704.79 0.0 706.41 1.48 ;
     RECT  707.67 0.0 709.29 1.48 ;
     RECT  710.55 0.0 712.17 1.48 ;
     RECT  713.43 0.0 715.05 1.48 ;
     RECT  716.31 0.0 717.93 1.48 ;
     RECT  719.19 0.0 720.81 1.48 ;
     RECT  722.07 0.0 723.69 1.48 ;
     RECT  724.95 0.0 726.57 1.48 ;
     RECT  727.83 0.0 729.45 1.48 ;
     RECT  730.71 0.0 732.33 1.48 ;
     RECT  733.59 0.0 735.21 1.48 ;
     RECT  736.47 0.0 738.09 1.48 ;
     RECT  739.35 0.0 740.97 1.48 ;
     RECT  742.23 0.0 743.85 1.48 ;
     RECT  745.11 0.0 746.73 1.48 ;
     RECT  747.99 0.0 769.29 1.48 ;
     RECT  770.55 0.0 772.17 1.48 ;
     RECT  773.43 0.0 775.05 1.48 ;
     RECT  776.31 0.0 777.93 1.48 ;
     RECT  779.19 0.0 780.81 1.48 ;
     RECT  782.07 0.0 783.69 1.48 ;
     RECT  784.95 0.0 786.57 1.48 ;
     RECT  787.83 0.0 789.45 1.48 ;
     RECT  790.71 0.0 792.33 1.48 ;
     RECT  793.59 0.0 795.21 1.48 ;
     RECT  796.47 0.0 798.09 1.48 ;
     RECT  799.35 0.0 800.97 1.48 ;
     RECT  802.23 0.0 803.85 1.48 ;
     RECT  805.11 0.0 806.73 1.48 ;
     RECT  807.99 0.0 809.61 1.48 ;
     RECT  810.87 0.0 812.49 1.48 ;
     RECT  813.75 0.0 815.37 1.48 ;
     RECT  816.63 0.0 818.25 1.48 ;
     RECT  819.51 0.0 1183.2 1.48 ;
     RECT  0.0 1.48 1183.2 4141.2 ;
     RECT  686.25 0.74 686.5 0.94 ;
     RECT  686.3 0.74 686.5 1.48 ;
     RECT  789.45 0.74 789.7 0.94 ;
     RECT  789.5 0.74 789.7 1.48 ;
     RECT  715.05 0.74 715.3 0.94 ;
     RECT  715.1 0.74 715.3 1.48 ;
     RECT  709.29 0.74 709.54 0.94 ;
     RECT  709.34 0.74 709.54 1.48 ;
     RECT  694.89 0.74 695.14 0.94 ;
     RECT  694.94 0.74 695.14 1.48 ;
    LAYER Metal3 ;
     RECT  0.0 0.0 1183.2 2073.81 ;
     RECT  1.42 2073.81 1183.2 2074.95 ;
     RECT  0.0 2074.95 1183.2 2076.33 ;
     RECT  1.42 2076.33 1181.78 2077.47 ;
     RECT  0.0 2077.47 1183.2 2078.85 ;
     RECT  1.42 2078.85 1181.78 2079.99 ;
     RECT  0.0 2079.99 1183.2 2081.37 ;
     RECT  1.42 2081.37 1181.78 2082.51 ;
     RECT  0.0 2082.51 1183.2 2083.89 ;
     RECT  1.42 2083.89 1181.78 2085.03 ;
     RECT  0.0 2085.03 1183.2 2086.41 ;
     RECT  1.42 2086.41 1181.78 2087.55 ;
     RECT  0.0 2087.55 1183.2 2088.93 ;
     RECT  1.42 2088.93 1181.78 2090.07 ;
     RECT  0.0 2090.07 1183.2 2091.45 ;
     RECT  1.42 2091.45 1181.78 2092.59 ;
     RECT  0.0 2092.59 1183.2 2093.97 ;
     RECT  1.42 2093.97 1181.78 2095.11 ;
     RECT  0.0 2095.11 1183.2 2096.49 ;
     RECT  1.42 2096.49 1181.78 2097.63 ;
     RECT  0.0 2097.63 1183.2 2099.01 ;
     RECT  1.42 2099.01 1181.78 2100.15 ;
     RECT  0.0 2100.15 1183.2 2101.53 ;
     RECT  1.42 2101.53 1181.78 2102.67 ;
     RECT  0.0 2102.67 1183.2 2104.05 ;
     RECT  1.42 2104.05 1181.78 2105.19 ;
     RECT  0.0 2105.19 1183.2 2106.57 ;
     RECT  1.42 2106.57 1181.78 2107.71 ;
     RECT  0.0 2107.71 1183.2 2109.09 ;
     RECT  1.42 2109.09 1181.78 2110.23 ;
     RECT  0.0 2110.23 1183.2 2111.61 ;
     RECT  1.42 2111.61 1181.78 2112.75 ;
     RECT  0.0 2112.75 1183.2 2114.13 ;
     RECT  1.42 2114.13 1181.78 2115.27 ;
     RECT  0.0 2115.27 1183.2 2116.65 ;
     RECT  1.42 2116.65 1181.78 2117.79 ;
     RECT  0.0 2117.79 1183.2 2119.17 ;
     RECT  1.42 2119.17 1181.78 2120.31 ;
     RECT  0.0 2120.31 1183.2 2121.69 ;
     RECT  1.42 2121.69 1181.78 2122.83 ;
     RECT  0.0 2122.83 1183.2 2124.21 ;
     RECT  1.42 2124.21 1181.78 2125.35 ;
     RECT  0.0 2125.35 1183.2 2126.73 ;
     RECT  1.42 2126.73 1181.78 2127.87 ;
     RECT  0.0 2127.87 1183.2 2129.25 ;
     RECT  1.42 2129.25 1181.78 2130.39 ;
     RECT  0.0 2130.39 1183.2 2131.77 ;
     RECT  1.42 2131.77 1181.78 2132.91 ;
     RECT  0.0 2132.91 1183.2 2134.29 ;
     RECT  1.42 2134.29 1181.78 2135.43 ;
     RECT  0.0 2135.43 1183.2 2136.81 ;
     RECT  1.42 2136.81 1181.78 2137.95 ;
     RECT  0.0 2137.95 1183.2 2139.33 ;
     RECT  1.42 2139.33 1181.78 2140.47 ;
     RECT  0.0 2140.47 1183.2 2141.85 ;
     RECT  1.42 2141.85 1181.78 2142.99 ;
     RECT  0.0 2142.99 1183.2 2144.37 ;
     RECT  1.42 2144.37 1181.78 2145.51 ;
     RECT  0.0 2145.51 1183.2 2146.89 ;
     RECT  1.42 2146.89 1181.78 2148.03 ;
     RECT  0.0 2148.03 1183.2 2149.41 ;
     RECT  1.42 2149.41 1181.78 2150.55 ;
     RECT  0.0 2150.55 1183.2 2151.93 ;
     RECT  1.42 2151.93 1181.78 2153.07 ;
     RECT  0.0 2153.07 1183.2 2154.45 ;
     RECT  1.42 2154.45 1181.78 2155.59 ;
     RECT  0.0 2155.59 1183.2 2156.97 ;
     RECT  1.42 2156.97 1181.78 2158.11 ;
     RECT  0.0 2158.11 1183.2 2159.49 ;
     RECT  1.42 2159.49 1181.78 2160.63 ;
     RECT  0.0 2160.63 1183.2 2162.01 ;
     RECT  1.42 2162.01 1181.78 2163.15 ;
     RECT  0.0 2163.15 1183.2 2164.53 ;
     RECT  1.42 2164.53 1183.2 2165.67 ;
     RECT  0.0 2165.67 1183.2 4141.2 ;
    LAYER Metal4 ;
     RECT  0.0 0.0 1183.2 4141.2 ;
    LAYER Metal5 ;
     RECT  0.0 0.0 1183.2 4141.2 ;
    LAYER TopMetal1 ;
     RECT  0.0 0.0 1183.2 4141.2 ;
    LAYER TopMetal2 ;
     RECT  0.0 0.0 1183.2 385.12 ;
     RECT  0.0 385.12 577.6 413.12 ;
     RECT  605.6 385.12 1183.2 413.12 ;
     RECT  0.0 413.12 1183.2 415.12 ;
     RECT  0.0 415.12 577.6 443.12 ;
     RECT  605.6 415.12 1183.2 443.12 ;
     RECT  0.0 443.12 1183.2 1213.36 ;
     RECT  0.0 1213.36 577.6 1241.36 ;
     RECT  605.6 1213.36 1183.2 1241.36 ;
     RECT  0.0 1241.36 1183.2 1243.36 ;
     RECT  0.0 1243.36 577.6 1271.36 ;
     RECT  605.6 1243.36 1183.2 1271.36 ;
     RECT  0.0 1271.36 1183.2 2041.6 ;
     RECT  0.0 2041.6 577.6 2069.6 ;
     RECT  605.6 2041.6 1183.2 2069.6 ;
     RECT  0.0 2069.6 1183.2 2071.6 ;
     RECT  0.0 2071.6 577.6 2099.6 ;
     RECT  605.6 2071.6 1183.2 2099.6 ;
     RECT  0.0 2099.6 1183.2 2869.84 ;
     RECT  0.0 2869.84 577.6 2897.84 ;
     RECT  605.6 2869.84 1183.2 2897.84 ;
     RECT  0.0 2897.84 1183.2 2899.84 ;
     RECT  0.0 2899.84 577.6 2927.84 ;
     RECT  605.6 2899.84 1183.2 2927.84 ;
     RECT  0.0 2927.84 1183.2 3698.08 ;
     RECT  0.0 3698.08 577.6 3726.08 ;
     RECT  605.6 3698.08 1183.2 3726.08 ;
     RECT  0.0 3726.08 1183.2 3728.08 ;
     RECT  0.0 3728.08 577.6 3756.08 ;
     RECT  605.6 3728.08 1183.2 3756.08 ;
     RECT  0.0 3756.08 1183.2 4141.2 ;
  END
END lavenham_mcc
END LIBRARY
