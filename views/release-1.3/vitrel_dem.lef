VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vitrel_dem
  FOREIGN vitrel_dem 0 0 ;
  CLASS BLOCK ;
  SIZE 2487.68 BY 1667.36 ;
  PIN ADC_I[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 805.99 0.8 806.29 ;
    END
  END ADC_I[0]
  PIN ADC_I[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 803.95 0.8 804.25 ;
    END
  END ADC_I[1]
  PIN ADC_I[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 801.91 0.8 802.21 ;
    END
  END ADC_I[2]
  PIN ADC_I[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 799.87 0.8 800.17 ;
    END
  END ADC_I[3]
  PIN ADC_I[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 797.83 0.8 798.13 ;
    END
  END ADC_I[4]
  PIN ADC_I[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 795.79 0.8 796.09 ;
    END
  END ADC_I[5]
  PIN ADC_I[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 793.75 0.8 794.05 ;
    END
  END ADC_I[6]
  PIN ADC_I[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 791.71 0.8 792.01 ;
    END
  END ADC_I[7]
  PIN ADC_Q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 822.31 0.8 822.61 ;
    END
  END ADC_Q[0]
  PIN ADC_Q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 820.27 0.8 820.57 ;
    END
  END ADC_Q[1]
  PIN ADC_Q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 818.23 0.8 818.53 ;
    END
  END ADC_Q[2]
  PIN ADC_Q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 816.19 0.8 816.49 ;
    END
  END ADC_Q[3]
  PIN ADC_Q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 814.15 0.8 814.45 ;
    END
  END ADC_Q[4]
  PIN ADC_Q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 812.11 0.8 812.41 ;
    END
  END ADC_Q[5]
  PIN ADC_Q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 810.07 0.8 810.37 ;
    END
  END ADC_Q[6]
  PIN ADC_Q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 808.03 0.8 808.33 ;
    END
  END ADC_Q[7]
  PIN RING_IN_DATA[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  274.78 0 274.92 0.485 ;
    END
  END RING_IN_DATA[0]
  PIN RING_IN_DATA[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  272.48 0 272.62 0.485 ;
    END
  END RING_IN_DATA[1]
  PIN RING_IN_DATA[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  270.18 0 270.32 0.485 ;
    END
  END RING_IN_DATA[2]
  PIN RING_IN_DATA[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  267.88 0 268.02 0.485 ;
    END
  END RING_IN_DATA[3]
  PIN RING_IN_DATA[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  265.58 0 265.72 0.485 ;
    END
  END RING_IN_DATA[4]
  PIN RING_IN_DATA[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  263.28 0 263.42 0.485 ;
    END
  END RING_IN_DATA[5]
  PIN RING_IN_DATA[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  260.98 0 261.12 0.485 ;
    END
  END RING_IN_DATA[6]
  PIN RING_IN_DATA[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  258.68 0 258.82 0.485 ;
    END
  END RING_IN_DATA[7]
  PIN RING_IN_STROBE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  277.08 0 277.22 0.485 ;
    END
  END RING_IN_STROBE
  PIN RING_OUT_DATA[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  295.48 0 295.62 0.485 ;
    END
  END RING_OUT_DATA[0]
  PIN RING_OUT_DATA[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  293.18 0 293.32 0.485 ;
    END
  END RING_OUT_DATA[1]
  PIN RING_OUT_DATA[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  290.88 0 291.02 0.485 ;
    END
  END RING_OUT_DATA[2]
  PIN RING_OUT_DATA[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  288.58 0 288.72 0.485 ;
    END
  END RING_OUT_DATA[3]
  PIN RING_OUT_DATA[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  286.28 0 286.42 0.485 ;
    END
  END RING_OUT_DATA[4]
  PIN RING_OUT_DATA[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  283.98 0 284.12 0.485 ;
    END
  END RING_OUT_DATA[5]
  PIN RING_OUT_DATA[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  281.68 0 281.82 0.485 ;
    END
  END RING_OUT_DATA[6]
  PIN RING_OUT_DATA[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  279.38 0 279.52 0.485 ;
    END
  END RING_OUT_DATA[7]
  PIN RING_OUT_STROBE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  297.78 0 297.92 0.485 ;
    END
  END RING_OUT_STROBE
  PIN SM_RD_ADDR[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1744.48 1666.875 1744.62 1667.36 ;
    END
  END SM_RD_ADDR[0]
  PIN SM_RD_ADDR[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1721.48 1666.875 1721.62 1667.36 ;
    END
  END SM_RD_ADDR[10]
  PIN SM_RD_ADDR[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1719.18 1666.875 1719.32 1667.36 ;
    END
  END SM_RD_ADDR[11]
  PIN SM_RD_ADDR[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1716.88 1666.875 1717.02 1667.36 ;
    END
  END SM_RD_ADDR[12]
  PIN SM_RD_ADDR[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1714.58 1666.875 1714.72 1667.36 ;
    END
  END SM_RD_ADDR[13]
  PIN SM_RD_ADDR[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1712.28 1666.875 1712.42 1667.36 ;
    END
  END SM_RD_ADDR[14]
  PIN SM_RD_ADDR[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1742.18 1666.875 1742.32 1667.36 ;
    END
  END SM_RD_ADDR[1]
  PIN SM_RD_ADDR[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1739.88 1666.875 1740.02 1667.36 ;
    END
  END SM_RD_ADDR[2]
  PIN SM_RD_ADDR[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1737.58 1666.875 1737.72 1667.36 ;
    END
  END SM_RD_ADDR[3]
  PIN SM_RD_ADDR[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1735.28 1666.875 1735.42 1667.36 ;
    END
  END SM_RD_ADDR[4]
  PIN SM_RD_ADDR[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1732.98 1666.875 1733.12 1667.36 ;
    END
  END SM_RD_ADDR[5]
  PIN SM_RD_ADDR[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1730.68 1666.875 1730.82 1667.36 ;
    END
  END SM_RD_ADDR[6]
  PIN SM_RD_ADDR[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1728.38 1666.875 1728.52 1667.36 ;
    END
  END SM_RD_ADDR[7]
  PIN SM_RD_ADDR[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1726.08 1666.875 1726.22 1667.36 ;
    END
  END SM_RD_ADDR[8]
  PIN SM_RD_ADDR[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1723.78 1666.875 1723.92 1667.36 ;
    END
  END SM_RD_ADDR[9]
  PIN SM_RD_DATA[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1818.08 1666.875 1818.22 1667.36 ;
    END
  END SM_RD_DATA[0]
  PIN SM_RD_DATA[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1795.08 1666.875 1795.22 1667.36 ;
    END
  END SM_RD_DATA[10]
  PIN SM_RD_DATA[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1792.78 1666.875 1792.92 1667.36 ;
    END
  END SM_RD_DATA[11]
  PIN SM_RD_DATA[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1790.48 1666.875 1790.62 1667.36 ;
    END
  END SM_RD_DATA[12]
  PIN SM_RD_DATA[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1788.18 1666.875 1788.32 1667.36 ;
    END
  END SM_RD_DATA[13]
  PIN SM_RD_DATA[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1785.88 1666.875 1786.02 1667.36 ;
    END
  END SM_RD_DATA[14]
  PIN SM_RD_DATA[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1783.58 1666.875 1783.72 1667.36 ;
    END
  END SM_RD_DATA[15]
  PIN SM_RD_DATA[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1781.28 1666.875 1781.42 1667.36 ;
    END
  END SM_RD_DATA[16]
  PIN SM_RD_DATA[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1778.98 1666.875 1779.12 1667.36 ;
    END
  END SM_RD_DATA[17]
  PIN SM_RD_DATA[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1776.68 1666.875 1776.82 1667.36 ;
    END
  END SM_RD_DATA[18]
  PIN SM_RD_DATA[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1774.38 1666.875 1774.52 1667.36 ;
    END
  END SM_RD_DATA[19]
  PIN SM_RD_DATA[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1815.78 1666.875 1815.92 1667.36 ;
    END
  END SM_RD_DATA[1]
  PIN SM_RD_DATA[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1772.08 1666.875 1772.22 1667.36 ;
    END
  END SM_RD_DATA[20]
  PIN SM_RD_DATA[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1769.78 1666.875 1769.92 1667.36 ;
    END
  END SM_RD_DATA[21]
  PIN SM_RD_DATA[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1767.48 1666.875 1767.62 1667.36 ;
    END
  END SM_RD_DATA[22]
  PIN SM_RD_DATA[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1765.18 1666.875 1765.32 1667.36 ;
    END
  END SM_RD_DATA[23]
  PIN SM_RD_DATA[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1762.88 1666.875 1763.02 1667.36 ;
    END
  END SM_RD_DATA[24]
  PIN SM_RD_DATA[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1760.58 1666.875 1760.72 1667.36 ;
    END
  END SM_RD_DATA[25]
  PIN SM_RD_DATA[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1758.28 1666.875 1758.42 1667.36 ;
    END
  END SM_RD_DATA[26]
  PIN SM_RD_DATA[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1755.98 1666.875 1756.12 1667.36 ;
    END
  END SM_RD_DATA[27]
  PIN SM_RD_DATA[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1753.68 1666.875 1753.82 1667.36 ;
    END
  END SM_RD_DATA[28]
  PIN SM_RD_DATA[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1751.38 1666.875 1751.52 1667.36 ;
    END
  END SM_RD_DATA[29]
  PIN SM_RD_DATA[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1813.48 1666.875 1813.62 1667.36 ;
    END
  END SM_RD_DATA[2]
  PIN SM_RD_DATA[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1749.08 1666.875 1749.22 1667.36 ;
    END
  END SM_RD_DATA[30]
  PIN SM_RD_DATA[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1746.78 1666.875 1746.92 1667.36 ;
    END
  END SM_RD_DATA[31]
  PIN SM_RD_DATA[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1811.18 1666.875 1811.32 1667.36 ;
    END
  END SM_RD_DATA[3]
  PIN SM_RD_DATA[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1808.88 1666.875 1809.02 1667.36 ;
    END
  END SM_RD_DATA[4]
  PIN SM_RD_DATA[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1806.58 1666.875 1806.72 1667.36 ;
    END
  END SM_RD_DATA[5]
  PIN SM_RD_DATA[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1804.28 1666.875 1804.42 1667.36 ;
    END
  END SM_RD_DATA[6]
  PIN SM_RD_DATA[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1801.98 1666.875 1802.12 1667.36 ;
    END
  END SM_RD_DATA[7]
  PIN SM_RD_DATA[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1799.68 1666.875 1799.82 1667.36 ;
    END
  END SM_RD_DATA[8]
  PIN SM_RD_DATA[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1797.38 1666.875 1797.52 1667.36 ;
    END
  END SM_RD_DATA[9]
  PIN SM_RD_EN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1709.98 1666.875 1710.12 1667.36 ;
    END
  END SM_RD_EN
  PIN SM_WR_ADDR[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1634.08 1666.875 1634.22 1667.36 ;
    END
  END SM_WR_ADDR[0]
  PIN SM_WR_ADDR[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1611.08 1666.875 1611.22 1667.36 ;
    END
  END SM_WR_ADDR[10]
  PIN SM_WR_ADDR[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1608.78 1666.875 1608.92 1667.36 ;
    END
  END SM_WR_ADDR[11]
  PIN SM_WR_ADDR[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1606.48 1666.875 1606.62 1667.36 ;
    END
  END SM_WR_ADDR[12]
  PIN SM_WR_ADDR[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1604.18 1666.875 1604.32 1667.36 ;
    END
  END SM_WR_ADDR[13]
  PIN SM_WR_ADDR[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1601.88 1666.875 1602.02 1667.36 ;
    END
  END SM_WR_ADDR[14]
  PIN SM_WR_ADDR[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1631.78 1666.875 1631.92 1667.36 ;
    END
  END SM_WR_ADDR[1]
  PIN SM_WR_ADDR[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1629.48 1666.875 1629.62 1667.36 ;
    END
  END SM_WR_ADDR[2]
  PIN SM_WR_ADDR[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1627.18 1666.875 1627.32 1667.36 ;
    END
  END SM_WR_ADDR[3]
  PIN SM_WR_ADDR[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1624.88 1666.875 1625.02 1667.36 ;
    END
  END SM_WR_ADDR[4]
  PIN SM_WR_ADDR[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1622.58 1666.875 1622.72 1667.36 ;
    END
  END SM_WR_ADDR[5]
  PIN SM_WR_ADDR[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1620.28 1666.875 1620.42 1667.36 ;
    END
  END SM_WR_ADDR[6]
  PIN SM_WR_ADDR[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1617.98 1666.875 1618.12 1667.36 ;
    END
  END SM_WR_ADDR[7]
  PIN SM_WR_ADDR[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1615.68 1666.875 1615.82 1667.36 ;
    END
  END SM_WR_ADDR[8]
  PIN SM_WR_ADDR[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1613.38 1666.875 1613.52 1667.36 ;
    END
  END SM_WR_ADDR[9]
  PIN SM_WR_DATA[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1707.68 1666.875 1707.82 1667.36 ;
    END
  END SM_WR_DATA[0]
  PIN SM_WR_DATA[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1684.68 1666.875 1684.82 1667.36 ;
    END
  END SM_WR_DATA[10]
  PIN SM_WR_DATA[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1682.38 1666.875 1682.52 1667.36 ;
    END
  END SM_WR_DATA[11]
  PIN SM_WR_DATA[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1680.08 1666.875 1680.22 1667.36 ;
    END
  END SM_WR_DATA[12]
  PIN SM_WR_DATA[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1677.78 1666.875 1677.92 1667.36 ;
    END
  END SM_WR_DATA[13]
  PIN SM_WR_DATA[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1675.48 1666.875 1675.62 1667.36 ;
    END
  END SM_WR_DATA[14]
  PIN SM_WR_DATA[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1673.18 1666.875 1673.32 1667.36 ;
    END
  END SM_WR_DATA[15]
  PIN SM_WR_DATA[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1670.88 1666.875 1671.02 1667.36 ;
    END
  END SM_WR_DATA[16]
  PIN SM_WR_DATA[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1668.58 1666.875 1668.72 1667.36 ;
    END
  END SM_WR_DATA[17]
  PIN SM_WR_DATA[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1666.28 1666.875 1666.42 1667.36 ;
    END
  END SM_WR_DATA[18]
  PIN SM_WR_DATA[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1663.98 1666.875 1664.12 1667.36 ;
    END
  END SM_WR_DATA[19]
  PIN SM_WR_DATA[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1705.38 1666.875 1705.52 1667.36 ;
    END
  END SM_WR_DATA[1]
  PIN SM_WR_DATA[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1661.68 1666.875 1661.82 1667.36 ;
    END
  END SM_WR_DATA[20]
  PIN SM_WR_DATA[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1659.38 1666.875 1659.52 1667.36 ;
    END
  END SM_WR_DATA[21]
  PIN SM_WR_DATA[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1657.08 1666.875 1657.22 1667.36 ;
    END
  END SM_WR_DATA[22]
  PIN SM_WR_DATA[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1654.78 1666.875 1654.92 1667.36 ;
    END
  END SM_WR_DATA[23]
  PIN SM_WR_DATA[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1652.48 1666.875 1652.62 1667.36 ;
    END
  END SM_WR_DATA[24]
  PIN SM_WR_DATA[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1650.18 1666.875 1650.32 1667.36 ;
    END
  END SM_WR_DATA[25]
  PIN SM_WR_DATA[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1647.88 1666.875 1648.02 1667.36 ;
    END
  END SM_WR_DATA[26]
  PIN SM_WR_DATA[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1645.58 1666.875 1645.72 1667.36 ;
    END
  END SM_WR_DATA[27]
  PIN SM_WR_DATA[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1643.28 1666.875 1643.42 1667.36 ;
    END
  END SM_WR_DATA[28]
  PIN SM_WR_DATA[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1640.98 1666.875 1641.12 1667.36 ;
    END
  END SM_WR_DATA[29]
  PIN SM_WR_DATA[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1703.08 1666.875 1703.22 1667.36 ;
    END
  END SM_WR_DATA[2]
  PIN SM_WR_DATA[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1638.68 1666.875 1638.82 1667.36 ;
    END
  END SM_WR_DATA[30]
  PIN SM_WR_DATA[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1636.38 1666.875 1636.52 1667.36 ;
    END
  END SM_WR_DATA[31]
  PIN SM_WR_DATA[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1700.78 1666.875 1700.92 1667.36 ;
    END
  END SM_WR_DATA[3]
  PIN SM_WR_DATA[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1698.48 1666.875 1698.62 1667.36 ;
    END
  END SM_WR_DATA[4]
  PIN SM_WR_DATA[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1696.18 1666.875 1696.32 1667.36 ;
    END
  END SM_WR_DATA[5]
  PIN SM_WR_DATA[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1693.88 1666.875 1694.02 1667.36 ;
    END
  END SM_WR_DATA[6]
  PIN SM_WR_DATA[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1691.58 1666.875 1691.72 1667.36 ;
    END
  END SM_WR_DATA[7]
  PIN SM_WR_DATA[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1689.28 1666.875 1689.42 1667.36 ;
    END
  END SM_WR_DATA[8]
  PIN SM_WR_DATA[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1686.98 1666.875 1687.12 1667.36 ;
    END
  END SM_WR_DATA[9]
  PIN SM_WR_EN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1599.58 1666.875 1599.72 1667.36 ;
    END
  END SM_WR_EN
  PIN TS_CLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 840.67 2487.68 840.97 ;
    END
  END TS_CLK
  PIN TS_DATA[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 856.99 2487.68 857.29 ;
    END
  END TS_DATA[0]
  PIN TS_DATA[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 854.95 2487.68 855.25 ;
    END
  END TS_DATA[1]
  PIN TS_DATA[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 852.91 2487.68 853.21 ;
    END
  END TS_DATA[2]
  PIN TS_DATA[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 850.87 2487.68 851.17 ;
    END
  END TS_DATA[3]
  PIN TS_DATA[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 848.83 2487.68 849.13 ;
    END
  END TS_DATA[4]
  PIN TS_DATA[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 846.79 2487.68 847.09 ;
    END
  END TS_DATA[5]
  PIN TS_DATA[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 844.75 2487.68 845.05 ;
    END
  END TS_DATA[6]
  PIN TS_DATA[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 842.71 2487.68 843.01 ;
    END
  END TS_DATA[7]
  PIN TS_SYNC
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 861.07 2487.68 861.37 ;
    END
  END TS_SYNC
  PIN TS_VALID
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2486.88 859.03 2487.68 859.33 ;
    END
  END TS_VALID
  PIN clk_adc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 787.63 0.8 787.93 ;
    END
  END clk_adc
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 55.27 0.8 55.57 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  254.08 0 254.22 0.485 ;
    END
  END clk_ring
  PIN clk_scan
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  70.08 0 70.22 0.485 ;
    END
  END clk_scan
  PIN rst_adc_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 789.67 0.8 789.97 ;
    END
  END rst_adc_n
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 57.31 0.8 57.61 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  256.38 0 256.52 0.485 ;
    END
  END rst_ring_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  74.68 0 74.82 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  93.08 0 93.22 0.485 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  90.78 0 90.92 0.485 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  88.48 0 88.62 0.485 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  86.18 0 86.32 0.485 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  83.88 0 84.02 0.485 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  81.58 0 81.72 0.485 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  79.28 0 79.42 0.485 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  76.98 0 77.12 0.485 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  111.48 0 111.62 0.485 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  109.18 0 109.32 0.485 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  106.88 0 107.02 0.485 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  104.58 0 104.72 0.485 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  102.28 0 102.42 0.485 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  99.98 0 100.12 0.485 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  97.68 0 97.82 0.485 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  95.38 0 95.52 0.485 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  72.38 0 72.52 0.485 ;
    END
  END test_mode
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  2486.08 1655.68 2487.68 1657.28 ;
        RECT  0 1655.68 1.6 1657.28 ;
        RECT  0 1655.68 2487.68 1657.28 ;
        RECT  2486.08 1601.28 2487.68 1602.88 ;
        RECT  0 1601.28 1.6 1602.88 ;
        RECT  0 1601.28 2487.68 1602.88 ;
        RECT  2486.08 1546.88 2487.68 1548.48 ;
        RECT  0 1546.88 1.6 1548.48 ;
        RECT  0 1546.88 2487.68 1548.48 ;
        RECT  2486.08 1492.48 2487.68 1494.08 ;
        RECT  0 1492.48 1.6 1494.08 ;
        RECT  0 1492.48 2487.68 1494.08 ;
        RECT  2486.08 1438.08 2487.68 1439.68 ;
        RECT  0 1438.08 1.6 1439.68 ;
        RECT  0 1438.08 2487.68 1439.68 ;
        RECT  2486.08 1383.68 2487.68 1385.28 ;
        RECT  0 1383.68 1.6 1385.28 ;
        RECT  0 1383.68 2487.68 1385.28 ;
        RECT  2486.08 1329.28 2487.68 1330.88 ;
        RECT  0 1329.28 1.6 1330.88 ;
        RECT  0 1329.28 2487.68 1330.88 ;
        RECT  2486.08 1274.88 2487.68 1276.48 ;
        RECT  0 1274.88 1.6 1276.48 ;
        RECT  0 1274.88 2487.68 1276.48 ;
        RECT  2486.08 1220.48 2487.68 1222.08 ;
        RECT  0 1220.48 1.6 1222.08 ;
        RECT  0 1220.48 2487.68 1222.08 ;
        RECT  2486.08 1166.08 2487.68 1167.68 ;
        RECT  0 1166.08 1.6 1167.68 ;
        RECT  0 1166.08 2487.68 1167.68 ;
        RECT  2486.08 1111.68 2487.68 1113.28 ;
        RECT  0 1111.68 1.6 1113.28 ;
        RECT  0 1111.68 2487.68 1113.28 ;
        RECT  2486.08 1057.28 2487.68 1058.88 ;
        RECT  0 1057.28 1.6 1058.88 ;
        RECT  0 1057.28 2487.68 1058.88 ;
        RECT  2486.08 1002.88 2487.68 1004.48 ;
        RECT  0 1002.88 1.6 1004.48 ;
        RECT  0 1002.88 2487.68 1004.48 ;
        RECT  2486.08 948.48 2487.68 950.08 ;
        RECT  0 948.48 1.6 950.08 ;
        RECT  0 948.48 2487.68 950.08 ;
        RECT  2486.08 894.08 2487.68 895.68 ;
        RECT  0 894.08 1.6 895.68 ;
        RECT  0 894.08 2487.68 895.68 ;
        RECT  2486.08 839.68 2487.68 841.28 ;
        RECT  0 839.68 1.6 841.28 ;
        RECT  0 839.68 2487.68 841.28 ;
        RECT  2486.08 785.28 2487.68 786.88 ;
        RECT  0 785.28 1.6 786.88 ;
        RECT  0 785.28 2487.68 786.88 ;
        RECT  2486.08 730.88 2487.68 732.48 ;
        RECT  0 730.88 1.6 732.48 ;
        RECT  0 730.88 2487.68 732.48 ;
        RECT  2486.08 676.48 2487.68 678.08 ;
        RECT  0 676.48 1.6 678.08 ;
        RECT  0 676.48 2487.68 678.08 ;
        RECT  2486.08 622.08 2487.68 623.68 ;
        RECT  0 622.08 1.6 623.68 ;
        RECT  0 622.08 2487.68 623.68 ;
        RECT  2486.08 567.68 2487.68 569.28 ;
        RECT  0 567.68 1.6 569.28 ;
        RECT  0 567.68 2487.68 569.28 ;
        RECT  2486.08 513.28 2487.68 514.88 ;
        RECT  0 513.28 1.6 514.88 ;
        RECT  0 513.28 2487.68 514.88 ;
        RECT  2486.08 458.88 2487.68 460.48 ;
        RECT  0 458.88 1.6 460.48 ;
        RECT  0 458.88 2487.68 460.48 ;
        RECT  2486.08 404.48 2487.68 406.08 ;
        RECT  0 404.48 1.6 406.08 ;
        RECT  0 404.48 2487.68 406.08 ;
        RECT  2486.08 350.08 2487.68 351.68 ;
        RECT  0 350.08 1.6 351.68 ;
        RECT  0 350.08 2487.68 351.68 ;
        RECT  2486.08 295.68 2487.68 297.28 ;
        RECT  0 295.68 1.6 297.28 ;
        RECT  0 295.68 2487.68 297.28 ;
        RECT  2486.08 241.28 2487.68 242.88 ;
        RECT  0 241.28 1.6 242.88 ;
        RECT  0 241.28 2487.68 242.88 ;
        RECT  2486.08 186.88 2487.68 188.48 ;
        RECT  0 186.88 1.6 188.48 ;
        RECT  0 186.88 2487.68 188.48 ;
        RECT  2486.08 132.48 2487.68 134.08 ;
        RECT  0 132.48 1.6 134.08 ;
        RECT  0 132.48 2487.68 134.08 ;
        RECT  2486.08 78.08 2487.68 79.68 ;
        RECT  0 78.08 1.6 79.68 ;
        RECT  0 78.08 2487.68 79.68 ;
        RECT  2486.08 23.68 2487.68 25.28 ;
        RECT  0 23.68 1.6 25.28 ;
        RECT  0 23.68 2487.68 25.28 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  2486.08 1628.48 2487.68 1630.08 ;
        RECT  0 1628.48 1.6 1630.08 ;
        RECT  0 1628.48 2487.68 1630.08 ;
        RECT  2486.08 1574.08 2487.68 1575.68 ;
        RECT  0 1574.08 1.6 1575.68 ;
        RECT  0 1574.08 2487.68 1575.68 ;
        RECT  2486.08 1519.68 2487.68 1521.28 ;
        RECT  0 1519.68 1.6 1521.28 ;
        RECT  0 1519.68 2487.68 1521.28 ;
        RECT  2486.08 1465.28 2487.68 1466.88 ;
        RECT  0 1465.28 1.6 1466.88 ;
        RECT  0 1465.28 2487.68 1466.88 ;
        RECT  2486.08 1410.88 2487.68 1412.48 ;
        RECT  0 1410.88 1.6 1412.48 ;
        RECT  0 1410.88 2487.68 1412.48 ;
        RECT  2486.08 1356.48 2487.68 1358.08 ;
        RECT  0 1356.48 1.6 1358.08 ;
        RECT  0 1356.48 2487.68 1358.08 ;
        RECT  2486.08 1302.08 2487.68 1303.68 ;
        RECT  0 1302.08 1.6 1303.68 ;
        RECT  0 1302.08 2487.68 1303.68 ;
        RECT  2486.08 1247.68 2487.68 1249.28 ;
        RECT  0 1247.68 1.6 1249.28 ;
        RECT  0 1247.68 2487.68 1249.28 ;
        RECT  2486.08 1193.28 2487.68 1194.88 ;
        RECT  0 1193.28 1.6 1194.88 ;
        RECT  0 1193.28 2487.68 1194.88 ;
        RECT  2486.08 1138.88 2487.68 1140.48 ;
        RECT  0 1138.88 1.6 1140.48 ;
        RECT  0 1138.88 2487.68 1140.48 ;
        RECT  2486.08 1084.48 2487.68 1086.08 ;
        RECT  0 1084.48 1.6 1086.08 ;
        RECT  0 1084.48 2487.68 1086.08 ;
        RECT  2486.08 1030.08 2487.68 1031.68 ;
        RECT  0 1030.08 1.6 1031.68 ;
        RECT  0 1030.08 2487.68 1031.68 ;
        RECT  2486.08 975.68 2487.68 977.28 ;
        RECT  0 975.68 1.6 977.28 ;
        RECT  0 975.68 2487.68 977.28 ;
        RECT  2486.08 921.28 2487.68 922.88 ;
        RECT  0 921.28 1.6 922.88 ;
        RECT  0 921.28 2487.68 922.88 ;
        RECT  2486.08 866.88 2487.68 868.48 ;
        RECT  0 866.88 1.6 868.48 ;
        RECT  0 866.88 2487.68 868.48 ;
        RECT  2486.08 812.48 2487.68 814.08 ;
        RECT  0 812.48 1.6 814.08 ;
        RECT  0 812.48 2487.68 814.08 ;
        RECT  2486.08 758.08 2487.68 759.68 ;
        RECT  0 758.08 1.6 759.68 ;
        RECT  0 758.08 2487.68 759.68 ;
        RECT  2486.08 703.68 2487.68 705.28 ;
        RECT  0 703.68 1.6 705.28 ;
        RECT  0 703.68 2487.68 705.28 ;
        RECT  2486.08 649.28 2487.68 650.88 ;
        RECT  0 649.28 1.6 650.88 ;
        RECT  0 649.28 2487.68 650.88 ;
        RECT  2486.08 594.88 2487.68 596.48 ;
        RECT  0 594.88 1.6 596.48 ;
        RECT  0 594.88 2487.68 596.48 ;
        RECT  2486.08 540.48 2487.68 542.08 ;
        RECT  0 540.48 1.6 542.08 ;
        RECT  0 540.48 2487.68 542.08 ;
        RECT  2486.08 486.08 2487.68 487.68 ;
        RECT  0 486.08 1.6 487.68 ;
        RECT  0 486.08 2487.68 487.68 ;
        RECT  2486.08 431.68 2487.68 433.28 ;
        RECT  0 431.68 1.6 433.28 ;
        RECT  0 431.68 2487.68 433.28 ;
        RECT  2486.08 377.28 2487.68 378.88 ;
        RECT  0 377.28 1.6 378.88 ;
        RECT  0 377.28 2487.68 378.88 ;
        RECT  2486.08 322.88 2487.68 324.48 ;
        RECT  0 322.88 1.6 324.48 ;
        RECT  0 322.88 2487.68 324.48 ;
        RECT  2486.08 268.48 2487.68 270.08 ;
        RECT  0 268.48 1.6 270.08 ;
        RECT  0 268.48 2487.68 270.08 ;
        RECT  2486.08 214.08 2487.68 215.68 ;
        RECT  0 214.08 1.6 215.68 ;
        RECT  0 214.08 2487.68 215.68 ;
        RECT  2486.08 159.68 2487.68 161.28 ;
        RECT  0 159.68 1.6 161.28 ;
        RECT  0 159.68 2487.68 161.28 ;
        RECT  2486.08 105.28 2487.68 106.88 ;
        RECT  0 105.28 1.6 106.88 ;
        RECT  0 105.28 2487.68 106.88 ;
        RECT  2486.08 50.88 2487.68 52.48 ;
        RECT  0 50.88 1.6 52.48 ;
        RECT  0 50.88 2487.68 52.48 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 2487.68 1667.36 ;
    LAYER pwell ;
     RECT  0 0 2487.68 1667.36 ;
    LAYER li1 ;
     RECT  0 0 2487.68 1667.36 ;
    LAYER met1 ;
     RECT  0 0 2487.68 1667.36 ;
    LAYER met2 ;
     RECT  0 0 2487.68 1667.36 ;
    LAYER met3 ;
     RECT  0 0 2487.68 1667.36 ;
    LAYER met4 ;
     RECT  0 0 2487.68 1667.36 ;
    LAYER met5 ;
     RECT  0 0 2487.68 1667.36 ;
  END
END vitrel_dem
END LIBRARY
