# rcs ECO err_first: ERR_FIRST on the routed layout of release 1.0 (release 1.1)
include = ["signoff/rcs.limits.toml", "signoff/rcs.common.toml", "signoff/rcs.modes.toml"]
design = "eco/err_first/design.json"

[files]
synth = "build/eco/err_first/synth/rcs.v"
def = "build/eco/err_first/flow/final.def"
gds = "build/eco/err_first/flow/final.gds"

# the routed layout of release 1.0, as make builds it from the frozen design
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The new registers of ERR_FIRST are sinks that the clock tree gains: each hangs on a leaf
net of its unit's tree, and no tree cell is added or moved. The removed cells are release 1.0's
gates and one repair buffer of the read data and refused flag cones that drive nothing once
those 17 registers take their new cones; the ECO stage removes them and lists them in its
report (reports/functional_eco.txt)."""
except = [
    # new registers, clock tree sinks
    "u_apb_regs.e_first_*", "u_apb_regs.n_first_*", "u_apb_regs.err_first_*",
    "u_cmp_group_*.err_port_q*", "u_cmp_group_*.pend_port_q*",
    "u_child_bank_*.err_entry*", "u_parent_bank_*.err_entry*",
    # dead gates of the old read data cones, removed
    "rebuffer1086", "u_apb_regs._1551_", "u_apb_regs._1552_", "u_apb_regs._1554_", "u_apb_regs._1559_", "u_apb_regs._1562_",
    "u_apb_regs._1563_", "u_apb_regs._1566_", "u_apb_regs._1568_", "u_apb_regs._1571_", "u_apb_regs._1573_", "u_apb_regs._1574_",
    "u_apb_regs._1575_", "u_apb_regs._1576_", "u_apb_regs._1579_", "u_apb_regs._1580_", "u_apb_regs._1582_", "u_apb_regs._1583_",
    "u_apb_regs._1584_", "u_apb_regs._1585_", "u_apb_regs._1586_", "u_apb_regs._1587_", "u_apb_regs._1588_", "u_apb_regs._1591_",
    "u_apb_regs._1592_", "u_apb_regs._1601_", "u_apb_regs._1602_", "u_apb_regs._1603_", "u_apb_regs._1604_", "u_apb_regs._1605_",
    "u_apb_regs._1606_", "u_apb_regs._1607_", "u_apb_regs._1609_", "u_apb_regs._1610_", "u_apb_regs._1611_", "u_apb_regs._1612_",
    "u_apb_regs._1613_", "u_apb_regs._1614_", "u_apb_regs._1615_", "u_apb_regs._1616_", "u_apb_regs._1617_", "u_apb_regs._1618_",
    "u_apb_regs._1619_", "u_apb_regs._1620_", "u_apb_regs._1621_", "u_apb_regs._1622_", "u_apb_regs._1623_", "u_apb_regs._1624_",
    "u_apb_regs._1625_", "u_apb_regs._1626_", "u_apb_regs._1627_", "u_apb_regs._1628_", "u_apb_regs._1629_", "u_apb_regs._1631_",
    "u_apb_regs._1634_", "u_apb_regs._1635_", "u_apb_regs._1637_", "u_apb_regs._1639_", "u_apb_regs._1640_", "u_apb_regs._1641_",
    "u_apb_regs._1642_", "u_apb_regs._1643_", "u_apb_regs._1644_", "u_apb_regs._1645_", "u_apb_regs._1648_", "u_apb_regs._1649_",
    "u_apb_regs._1650_", "u_apb_regs._1651_", "u_apb_regs._1654_", "u_apb_regs._1655_", "u_apb_regs._1657_", "u_apb_regs._1658_",
    "u_apb_regs._1659_", "u_apb_regs._1660_", "u_apb_regs._1661_", "u_apb_regs._1662_", "u_apb_regs._1663_", "u_apb_regs._1664_",
    "u_apb_regs._1665_", "u_apb_regs._1666_", "u_apb_regs._1667_", "u_apb_regs._1668_", "u_apb_regs._1669_", "u_apb_regs._1670_",
    "u_apb_regs._1671_", "u_apb_regs._1672_", "u_apb_regs._1673_", "u_apb_regs._1674_", "u_apb_regs._1675_", "u_apb_regs._1676_",
    "u_apb_regs._1677_", "u_apb_regs._1678_", "u_apb_regs._1679_", "u_apb_regs._1680_", "u_apb_regs._1682_", "u_apb_regs._1683_",
    "u_apb_regs._1684_", "u_apb_regs._1685_", "u_apb_regs._1686_", "u_apb_regs._1687_", "u_apb_regs._1688_", "u_apb_regs._1689_",
    "u_apb_regs._1690_", "u_apb_regs._1691_", "u_apb_regs._1692_", "u_apb_regs._1694_", "u_apb_regs._1695_", "u_apb_regs._1696_",
    "u_apb_regs._1698_", "u_apb_regs._1699_", "u_apb_regs._1700_", "u_apb_regs._1701_", "u_apb_regs._1702_", "u_apb_regs._1703_",
    "u_apb_regs._1704_", "u_apb_regs._1728_", "u_apb_regs._1729_", "u_apb_regs._1730_", "u_apb_regs._1731_", "u_apb_regs._1732_",
    "u_apb_regs._1733_", "u_apb_regs._1734_", "u_apb_regs._1735_", "u_apb_regs._1740_", "u_apb_regs._1741_", "u_apb_regs._1742_",
    "u_apb_regs._1743_", "u_apb_regs._1744_", "u_apb_regs._1745_", "u_apb_regs._1783_", "u_apb_regs._1784_", "u_apb_regs._1785_",
    "u_apb_regs._2555_",
]

# no cell of release 1.0 moves
[[goal]]
figure = "cells_moved"
max = 0

# the copied cones, about 780 gates and 200 registers, with room for repair buffers
[[goal]]
figure = "cells_added"
max = 1500

# Every kind of counted event on its way to the registers when the core enters reset must be lost
# with the reset, and ERR_FIRST must read zero after the sweep.
[[extra_bench]]
top = "rcs_reset_events_tb"
files = ["sim/fakeregfile_128x64.sv", "tests/rcs_reset_events_tb.sv"]
plusargs = ["+err_first=1"]
timescale = "1ns/1ps"
