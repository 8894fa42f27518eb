VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gain_optimizer
  FOREIGN gain_optimizer 0 0 ;
  CLASS BLOCK ;
  SIZE 2736.72 BY 1368.36 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1381.82 0 1382.02 0.72 ;
    END
  END core_clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 637.88 2736.72 638.08 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 658.88 2736.72 659.08 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 660.98 2736.72 661.18 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 663.08 2736.72 663.28 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 665.18 2736.72 665.38 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 667.28 2736.72 667.48 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 669.38 2736.72 669.58 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 671.48 2736.72 671.68 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 673.58 2736.72 673.78 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 675.68 2736.72 675.88 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 677.78 2736.72 677.98 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 639.98 2736.72 640.18 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 679.88 2736.72 680.08 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 681.98 2736.72 682.18 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 684.08 2736.72 684.28 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 686.18 2736.72 686.38 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 688.28 2736.72 688.48 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 690.38 2736.72 690.58 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 692.48 2736.72 692.68 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 694.58 2736.72 694.78 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 696.68 2736.72 696.88 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 698.78 2736.72 698.98 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 642.08 2736.72 642.28 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 700.88 2736.72 701.08 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 702.98 2736.72 703.18 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 705.08 2736.72 705.28 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 707.18 2736.72 707.38 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 709.28 2736.72 709.48 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 711.38 2736.72 711.58 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 713.48 2736.72 713.68 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 715.58 2736.72 715.78 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 717.68 2736.72 717.88 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 719.78 2736.72 719.98 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 644.18 2736.72 644.38 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 721.88 2736.72 722.08 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 723.98 2736.72 724.18 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 726.08 2736.72 726.28 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 728.18 2736.72 728.38 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 730.28 2736.72 730.48 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 732.38 2736.72 732.58 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 734.48 2736.72 734.68 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 736.58 2736.72 736.78 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 646.28 2736.72 646.48 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 648.38 2736.72 648.58 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 650.48 2736.72 650.68 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 652.58 2736.72 652.78 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 654.68 2736.72 654.88 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 656.78 2736.72 656.98 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 747.08 2736.72 747.28 ;
    END
  END m_axis_tlast
  PIN m_axis_tuser[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 740.78 2736.72 740.98 ;
    END
  END m_axis_tuser[0]
  PIN m_axis_tuser[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 742.88 2736.72 743.08 ;
    END
  END m_axis_tuser[1]
  PIN m_axis_tuser[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 744.98 2736.72 745.18 ;
    END
  END m_axis_tuser[2]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736 738.68 2736.72 738.88 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1386.62 0 1386.82 0.72 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.98 0.72 640.18 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.98 0.72 661.18 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.08 0.72 663.28 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 665.18 0.72 665.38 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 667.28 0.72 667.48 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.38 0.72 669.58 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.48 0.72 671.68 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.58 0.72 673.78 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 675.68 0.72 675.88 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 677.78 0.72 677.98 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.88 0.72 680.08 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.08 0.72 642.28 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 681.98 0.72 682.18 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.08 0.72 684.28 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 686.18 0.72 686.38 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 688.28 0.72 688.48 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 690.38 0.72 690.58 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 692.48 0.72 692.68 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 694.58 0.72 694.78 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.68 0.72 696.88 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.78 0.72 698.98 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.88 0.72 701.08 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 644.18 0.72 644.38 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 702.98 0.72 703.18 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.08 0.72 705.28 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.28 0.72 646.48 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 648.38 0.72 648.58 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.48 0.72 650.68 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 652.58 0.72 652.78 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 654.68 0.72 654.88 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.78 0.72 656.98 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.88 0.72 659.08 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 715.58 0.72 715.78 ;
    END
  END s_axis_tlast
  PIN s_axis_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 709.28 0.72 709.48 ;
    END
  END s_axis_tuser[0]
  PIN s_axis_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 711.38 0.72 711.58 ;
    END
  END s_axis_tuser[1]
  PIN s_axis_tuser[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 713.48 0.72 713.68 ;
    END
  END s_axis_tuser[2]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 707.18 0.72 707.38 ;
    END
  END s_axis_tvalid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1384.22 0 1384.42 0.72 ;
    END
  END scan_clk
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1379.42 0 1379.62 0.72 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1357.82 0 1358.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1360.22 0 1360.42 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1362.62 0 1362.82 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1365.02 0 1365.22 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1367.42 0 1367.62 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1369.82 0 1370.02 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1372.22 0 1372.42 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1374.62 0 1374.82 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1389.02 0 1389.22 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1391.42 0 1391.62 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1393.82 0 1394.02 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1396.22 0 1396.42 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1398.62 0 1398.82 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1401.02 0 1401.22 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1403.42 0 1403.62 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1405.82 0 1406.02 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1377.02 0 1377.22 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2682.96 1366.72 2686.96 1368.36 ;
        RECT  2682.96 0 2686.96 1.64 ;
        RECT  2682.96 0 2686.96 1368.36 ;
        RECT  2622.96 1366.72 2626.96 1368.36 ;
        RECT  2622.96 0 2626.96 1.64 ;
        RECT  2622.96 0 2626.96 1368.36 ;
        RECT  2562.96 1366.72 2566.96 1368.36 ;
        RECT  2562.96 0 2566.96 1.64 ;
        RECT  2562.96 0 2566.96 1368.36 ;
        RECT  2502.96 1366.72 2506.96 1368.36 ;
        RECT  2502.96 0 2506.96 1.64 ;
        RECT  2502.96 0 2506.96 1368.36 ;
        RECT  2442.96 1366.72 2446.96 1368.36 ;
        RECT  2442.96 0 2446.96 1.64 ;
        RECT  2442.96 0 2446.96 1368.36 ;
        RECT  2382.96 1366.72 2386.96 1368.36 ;
        RECT  2382.96 0 2386.96 1.64 ;
        RECT  2382.96 0 2386.96 1368.36 ;
        RECT  2322.96 1366.72 2326.96 1368.36 ;
        RECT  2322.96 0 2326.96 1.64 ;
        RECT  2322.96 0 2326.96 1368.36 ;
        RECT  2262.96 1366.72 2266.96 1368.36 ;
        RECT  2262.96 0 2266.96 1.64 ;
        RECT  2262.96 0 2266.96 1368.36 ;
        RECT  2202.96 1366.72 2206.96 1368.36 ;
        RECT  2202.96 0 2206.96 1.64 ;
        RECT  2202.96 0 2206.96 1368.36 ;
        RECT  2142.96 1366.72 2146.96 1368.36 ;
        RECT  2142.96 0 2146.96 1.64 ;
        RECT  2142.96 0 2146.96 1368.36 ;
        RECT  2082.96 1366.72 2086.96 1368.36 ;
        RECT  2082.96 0 2086.96 1.64 ;
        RECT  2082.96 0 2086.96 1368.36 ;
        RECT  2022.96 1366.72 2026.96 1368.36 ;
        RECT  2022.96 0 2026.96 1.64 ;
        RECT  2022.96 0 2026.96 1368.36 ;
        RECT  1962.96 1366.72 1966.96 1368.36 ;
        RECT  1962.96 0 1966.96 1.64 ;
        RECT  1962.96 0 1966.96 1368.36 ;
        RECT  1902.96 1366.72 1906.96 1368.36 ;
        RECT  1902.96 0 1906.96 1.64 ;
        RECT  1902.96 0 1906.96 1368.36 ;
        RECT  1842.96 1366.72 1846.96 1368.36 ;
        RECT  1842.96 0 1846.96 1.64 ;
        RECT  1842.96 0 1846.96 1368.36 ;
        RECT  1782.96 1366.72 1786.96 1368.36 ;
        RECT  1782.96 0 1786.96 1.64 ;
        RECT  1782.96 0 1786.96 1368.36 ;
        RECT  1722.96 1366.72 1726.96 1368.36 ;
        RECT  1722.96 0 1726.96 1.64 ;
        RECT  1722.96 0 1726.96 1368.36 ;
        RECT  1662.96 1366.72 1666.96 1368.36 ;
        RECT  1662.96 0 1666.96 1.64 ;
        RECT  1662.96 0 1666.96 1368.36 ;
        RECT  1602.96 1366.72 1606.96 1368.36 ;
        RECT  1602.96 0 1606.96 1.64 ;
        RECT  1602.96 0 1606.96 1368.36 ;
        RECT  1542.96 1366.72 1546.96 1368.36 ;
        RECT  1542.96 0 1546.96 1.64 ;
        RECT  1542.96 0 1546.96 1368.36 ;
        RECT  1482.96 1366.72 1486.96 1368.36 ;
        RECT  1482.96 0 1486.96 1.64 ;
        RECT  1482.96 0 1486.96 1368.36 ;
        RECT  1422.96 1366.72 1426.96 1368.36 ;
        RECT  1422.96 0 1426.96 1.64 ;
        RECT  1422.96 0 1426.96 1368.36 ;
        RECT  1362.96 1366.72 1366.96 1368.36 ;
        RECT  1362.96 0 1366.96 1.64 ;
        RECT  1362.96 0 1366.96 1368.36 ;
        RECT  1302.96 1366.72 1306.96 1368.36 ;
        RECT  1302.96 0 1306.96 1.64 ;
        RECT  1302.96 0 1306.96 1368.36 ;
        RECT  1242.96 1366.72 1246.96 1368.36 ;
        RECT  1242.96 0 1246.96 1.64 ;
        RECT  1242.96 0 1246.96 1368.36 ;
        RECT  1182.96 1366.72 1186.96 1368.36 ;
        RECT  1182.96 0 1186.96 1.64 ;
        RECT  1182.96 0 1186.96 1368.36 ;
        RECT  1122.96 1366.72 1126.96 1368.36 ;
        RECT  1122.96 0 1126.96 1.64 ;
        RECT  1122.96 0 1126.96 1368.36 ;
        RECT  1062.96 1366.72 1066.96 1368.36 ;
        RECT  1062.96 0 1066.96 1.64 ;
        RECT  1062.96 0 1066.96 1368.36 ;
        RECT  1002.96 1366.72 1006.96 1368.36 ;
        RECT  1002.96 0 1006.96 1.64 ;
        RECT  1002.96 0 1006.96 1368.36 ;
        RECT  942.96 1366.72 946.96 1368.36 ;
        RECT  942.96 0 946.96 1.64 ;
        RECT  942.96 0 946.96 1368.36 ;
        RECT  882.96 1366.72 886.96 1368.36 ;
        RECT  882.96 0 886.96 1.64 ;
        RECT  882.96 0 886.96 1368.36 ;
        RECT  822.96 1366.72 826.96 1368.36 ;
        RECT  822.96 0 826.96 1.64 ;
        RECT  822.96 0 826.96 1368.36 ;
        RECT  762.96 1366.72 766.96 1368.36 ;
        RECT  762.96 0 766.96 1.64 ;
        RECT  762.96 0 766.96 1368.36 ;
        RECT  702.96 1366.72 706.96 1368.36 ;
        RECT  702.96 0 706.96 1.64 ;
        RECT  702.96 0 706.96 1368.36 ;
        RECT  642.96 1366.72 646.96 1368.36 ;
        RECT  642.96 0 646.96 1.64 ;
        RECT  642.96 0 646.96 1368.36 ;
        RECT  582.96 1366.72 586.96 1368.36 ;
        RECT  582.96 0 586.96 1.64 ;
        RECT  582.96 0 586.96 1368.36 ;
        RECT  522.96 1366.72 526.96 1368.36 ;
        RECT  522.96 0 526.96 1.64 ;
        RECT  522.96 0 526.96 1368.36 ;
        RECT  462.96 1366.72 466.96 1368.36 ;
        RECT  462.96 0 466.96 1.64 ;
        RECT  462.96 0 466.96 1368.36 ;
        RECT  402.96 1366.72 406.96 1368.36 ;
        RECT  402.96 0 406.96 1.64 ;
        RECT  402.96 0 406.96 1368.36 ;
        RECT  342.96 1366.72 346.96 1368.36 ;
        RECT  342.96 0 346.96 1.64 ;
        RECT  342.96 0 346.96 1368.36 ;
        RECT  282.96 1366.72 286.96 1368.36 ;
        RECT  282.96 0 286.96 1.64 ;
        RECT  282.96 0 286.96 1368.36 ;
        RECT  222.96 1366.72 226.96 1368.36 ;
        RECT  222.96 0 226.96 1.64 ;
        RECT  222.96 0 226.96 1368.36 ;
        RECT  162.96 1366.72 166.96 1368.36 ;
        RECT  162.96 0 166.96 1.64 ;
        RECT  162.96 0 166.96 1368.36 ;
        RECT  102.96 1366.72 106.96 1368.36 ;
        RECT  102.96 0 106.96 1.64 ;
        RECT  102.96 0 106.96 1368.36 ;
        RECT  42.96 1366.72 46.96 1368.36 ;
        RECT  42.96 0 46.96 1.64 ;
        RECT  42.96 0 46.96 1368.36 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2652.96 1366.72 2656.96 1368.36 ;
        RECT  2652.96 0 2656.96 1.64 ;
        RECT  2652.96 0 2656.96 1368.36 ;
        RECT  2592.96 1366.72 2596.96 1368.36 ;
        RECT  2592.96 0 2596.96 1.64 ;
        RECT  2592.96 0 2596.96 1368.36 ;
        RECT  2532.96 1366.72 2536.96 1368.36 ;
        RECT  2532.96 0 2536.96 1.64 ;
        RECT  2532.96 0 2536.96 1368.36 ;
        RECT  2472.96 1366.72 2476.96 1368.36 ;
        RECT  2472.96 0 2476.96 1.64 ;
        RECT  2472.96 0 2476.96 1368.36 ;
        RECT  2412.96 1366.72 2416.96 1368.36 ;
        RECT  2412.96 0 2416.96 1.64 ;
        RECT  2412.96 0 2416.96 1368.36 ;
        RECT  2352.96 1366.72 2356.96 1368.36 ;
        RECT  2352.96 0 2356.96 1.64 ;
        RECT  2352.96 0 2356.96 1368.36 ;
        RECT  2292.96 1366.72 2296.96 1368.36 ;
        RECT  2292.96 0 2296.96 1.64 ;
        RECT  2292.96 0 2296.96 1368.36 ;
        RECT  2232.96 1366.72 2236.96 1368.36 ;
        RECT  2232.96 0 2236.96 1.64 ;
        RECT  2232.96 0 2236.96 1368.36 ;
        RECT  2172.96 1366.72 2176.96 1368.36 ;
        RECT  2172.96 0 2176.96 1.64 ;
        RECT  2172.96 0 2176.96 1368.36 ;
        RECT  2112.96 1366.72 2116.96 1368.36 ;
        RECT  2112.96 0 2116.96 1.64 ;
        RECT  2112.96 0 2116.96 1368.36 ;
        RECT  2052.96 1366.72 2056.96 1368.36 ;
        RECT  2052.96 0 2056.96 1.64 ;
        RECT  2052.96 0 2056.96 1368.36 ;
        RECT  1992.96 1366.72 1996.96 1368.36 ;
        RECT  1992.96 0 1996.96 1.64 ;
        RECT  1992.96 0 1996.96 1368.36 ;
        RECT  1932.96 1366.72 1936.96 1368.36 ;
        RECT  1932.96 0 1936.96 1.64 ;
        RECT  1932.96 0 1936.96 1368.36 ;
        RECT  1872.96 1366.72 1876.96 1368.36 ;
        RECT  1872.96 0 1876.96 1.64 ;
        RECT  1872.96 0 1876.96 1368.36 ;
        RECT  1812.96 1366.72 1816.96 1368.36 ;
        RECT  1812.96 0 1816.96 1.64 ;
        RECT  1812.96 0 1816.96 1368.36 ;
        RECT  1752.96 1366.72 1756.96 1368.36 ;
        RECT  1752.96 0 1756.96 1.64 ;
        RECT  1752.96 0 1756.96 1368.36 ;
        RECT  1692.96 1366.72 1696.96 1368.36 ;
        RECT  1692.96 0 1696.96 1.64 ;
        RECT  1692.96 0 1696.96 1368.36 ;
        RECT  1632.96 1366.72 1636.96 1368.36 ;
        RECT  1632.96 0 1636.96 1.64 ;
        RECT  1632.96 0 1636.96 1368.36 ;
        RECT  1572.96 1366.72 1576.96 1368.36 ;
        RECT  1572.96 0 1576.96 1.64 ;
        RECT  1572.96 0 1576.96 1368.36 ;
        RECT  1512.96 1366.72 1516.96 1368.36 ;
        RECT  1512.96 0 1516.96 1.64 ;
        RECT  1512.96 0 1516.96 1368.36 ;
        RECT  1452.96 1366.72 1456.96 1368.36 ;
        RECT  1452.96 0 1456.96 1.64 ;
        RECT  1452.96 0 1456.96 1368.36 ;
        RECT  1392.96 1366.72 1396.96 1368.36 ;
        RECT  1392.96 0 1396.96 1.64 ;
        RECT  1392.96 0 1396.96 1368.36 ;
        RECT  1332.96 1366.72 1336.96 1368.36 ;
        RECT  1332.96 0 1336.96 1.64 ;
        RECT  1332.96 0 1336.96 1368.36 ;
        RECT  1272.96 1366.72 1276.96 1368.36 ;
        RECT  1272.96 0 1276.96 1.64 ;
        RECT  1272.96 0 1276.96 1368.36 ;
        RECT  1212.96 1366.72 1216.96 1368.36 ;
        RECT  1212.96 0 1216.96 1.64 ;
        RECT  1212.96 0 1216.96 1368.36 ;
        RECT  1152.96 1366.72 1156.96 1368.36 ;
        RECT  1152.96 0 1156.96 1.64 ;
        RECT  1152.96 0 1156.96 1368.36 ;
        RECT  1092.96 1366.72 1096.96 1368.36 ;
        RECT  1092.96 0 1096.96 1.64 ;
        RECT  1092.96 0 1096.96 1368.36 ;
        RECT  1032.96 1366.72 1036.96 1368.36 ;
        RECT  1032.96 0 1036.96 1.64 ;
        RECT  1032.96 0 1036.96 1368.36 ;
        RECT  972.96 1366.72 976.96 1368.36 ;
        RECT  972.96 0 976.96 1.64 ;
        RECT  972.96 0 976.96 1368.36 ;
        RECT  912.96 1366.72 916.96 1368.36 ;
        RECT  912.96 0 916.96 1.64 ;
        RECT  912.96 0 916.96 1368.36 ;
        RECT  852.96 1366.72 856.96 1368.36 ;
        RECT  852.96 0 856.96 1.64 ;
        RECT  852.96 0 856.96 1368.36 ;
        RECT  792.96 1366.72 796.96 1368.36 ;
        RECT  792.96 0 796.96 1.64 ;
        RECT  792.96 0 796.96 1368.36 ;
        RECT  732.96 1366.72 736.96 1368.36 ;
        RECT  732.96 0 736.96 1.64 ;
        RECT  732.96 0 736.96 1368.36 ;
        RECT  672.96 1366.72 676.96 1368.36 ;
        RECT  672.96 0 676.96 1.64 ;
        RECT  672.96 0 676.96 1368.36 ;
        RECT  612.96 1366.72 616.96 1368.36 ;
        RECT  612.96 0 616.96 1.64 ;
        RECT  612.96 0 616.96 1368.36 ;
        RECT  552.96 1366.72 556.96 1368.36 ;
        RECT  552.96 0 556.96 1.64 ;
        RECT  552.96 0 556.96 1368.36 ;
        RECT  492.96 1366.72 496.96 1368.36 ;
        RECT  492.96 0 496.96 1.64 ;
        RECT  492.96 0 496.96 1368.36 ;
        RECT  432.96 1366.72 436.96 1368.36 ;
        RECT  432.96 0 436.96 1.64 ;
        RECT  432.96 0 436.96 1368.36 ;
        RECT  372.96 1366.72 376.96 1368.36 ;
        RECT  372.96 0 376.96 1.64 ;
        RECT  372.96 0 376.96 1368.36 ;
        RECT  312.96 1366.72 316.96 1368.36 ;
        RECT  312.96 0 316.96 1.64 ;
        RECT  312.96 0 316.96 1368.36 ;
        RECT  252.96 1366.72 256.96 1368.36 ;
        RECT  252.96 0 256.96 1.64 ;
        RECT  252.96 0 256.96 1368.36 ;
        RECT  192.96 1366.72 196.96 1368.36 ;
        RECT  192.96 0 196.96 1.64 ;
        RECT  192.96 0 196.96 1368.36 ;
        RECT  132.96 1366.72 136.96 1368.36 ;
        RECT  132.96 0 136.96 1.64 ;
        RECT  132.96 0 136.96 1368.36 ;
        RECT  72.96 1366.72 76.96 1368.36 ;
        RECT  72.96 0 76.96 1.64 ;
        RECT  72.96 0 76.96 1368.36 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2736.72 1368.36 ;
    LAYER Metal2 ;
     RECT  0 0 2736.72 1368.36 ;
    LAYER Metal3 ;
     RECT  0 0 2736.72 1368.36 ;
    LAYER Metal4 ;
     RECT  0 0 2736.72 1368.36 ;
    LAYER Metal5 ;
     RECT  0 0 2736.72 1368.36 ;
    LAYER TopMetal1 ;
     RECT  0 0 2736.72 1368.36 ;
  END
END gain_optimizer
END LIBRARY
