# FILES
[files]
synth = "build/btr_port_eco/1_synth.v"
odb = "build/btr_port_eco/final.odb"
gds = "build/btr_port_eco/final.gds"

# FROZEN LAYOUT
# The ECO adds cells only in free space and reroutes only the nets whose pins changed, so pins, outline,
# the place of every remaining cell and the clock tree up to its sinks stay as release 1.0 signed them off.
[frozen]
start = "build/btr_port/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the 8-bit fractions of the frame reference, start reference and loop reference by an ECO on the routed partition: new registers join the clock tree, and the old next-state logic that no longer drives anything is removed"
except = [
  # Registers added by the patch, each a new sink on the clock tree leaf of its neighbours.
  "u_control/frame_ref_fraction[0]_reg",
  "u_control/frame_ref_fraction[1]_reg",
  "u_control/frame_ref_fraction[2]_reg",
  "u_control/frame_ref_fraction[3]_reg",
  "u_control/frame_ref_fraction[4]_reg",
  "u_control/frame_ref_fraction[5]_reg",
  "u_control/frame_ref_fraction[6]_reg",
  "u_control/frame_ref_fraction[7]_reg",
  "u_control/ref_running_reg",
  "u_control/start_ref_fraction[0]_reg",
  "u_control/start_ref_fraction[1]_reg",
  "u_control/start_ref_fraction[2]_reg",
  "u_control/start_ref_fraction[3]_reg",
  "u_control/start_ref_fraction[4]_reg",
  "u_control/start_ref_fraction[5]_reg",
  "u_control/start_ref_fraction[6]_reg",
  "u_control/start_ref_fraction[7]_reg",
  "u_loop/reference_fraction[0]_reg",
  "u_loop/reference_fraction[1]_reg",
  "u_loop/reference_fraction[2]_reg",
  "u_loop/reference_fraction[3]_reg",
  "u_loop/reference_fraction[4]_reg",
  "u_loop/reference_fraction[5]_reg",
  "u_loop/reference_fraction[6]_reg",
  "u_loop/reference_fraction[7]_reg",
  # Old next-state logic of u_control/frame_ref and u_control/start_ref, which drives nothing after the ECO.
  "u_control/_1964_",
  "u_control/_1966_",
  "u_control/_1967_",
  "u_control/_1968_",
  "u_control/_1969_",
  "u_control/_1970_",
  "u_control/_1971_",
  "u_control/_1972_",
  "u_control/_1973_",
  "u_control/_1974_",
  "u_control/_1975_",
  "u_control/_1976_",
  "u_control/_1977_",
  "u_control/_1978_",
  "u_control/_1979_",
  "u_control/_1980_",
  "u_control/_1981_",
  "u_control/_1982_",
  "u_control/_1983_",
  "u_control/_1984_",
  "u_control/_1985_",
  "u_control/_1986_",
  "u_control/_1987_",
  "u_control/_1988_",
  "u_control/_1989_",
  "u_control/_1990_",
  "u_control/_1991_",
  "u_control/_1992_",
  "u_control/_1993_",
  "u_control/_1994_",
  "u_control/_1995_",
  "u_control/_1999_",
  "u_control/_2000_",
  "u_control/_2001_",
  "u_control/_2002_",
  "u_control/_2005_",
  "u_control/_2006_",
  "u_control/_2007_",
  "u_control/_2008_",
  "u_control/_2009_",
  "u_control/_3351_",
  "u_control/_3352_",
  "u_control/_3353_",
  # Old next-state logic of u_loop/reference, which drives nothing after the ECO.
  "u_loop/_7952_",
  "u_loop/_7953_",
  "u_loop/_7954_",
  "u_loop/_7955_",
  "u_loop/_7956_",
  "u_loop/_7957_",
  "u_loop/_7958_",
  "u_loop/_7959_",
  "u_loop/_7960_",
  "u_loop/_7961_",
  "u_loop/_7962_",
  "u_loop/_7963_",
  "u_loop/_7964_",
  "u_loop/_7965_",
  "u_loop/_7966_",
  "u_loop/_7967_",
  "u_loop/_7968_",
  "u_loop/_7969_",
  "u_loop/_7970_",
  "u_loop/_7971_",
  "u_loop/_7972_",
  "u_loop/_7973_",
  "u_loop/_7974_",
  "u_loop/_7975_",
  "u_loop/_7976_",
  "u_loop/_7977_",
  "u_loop/_7978_",
  "u_loop/_7979_",
  "u_loop/_7980_",
  "u_loop/_7981_",
  "u_loop/_7982_",
  "u_loop/_7983_",
  "u_loop/_7984_",
  "u_loop/_7985_",
  "u_loop/_7986_",
  "u_loop/_7987_",
  "u_loop/_7988_",
  "u_loop/_7989_",
  "u_loop/_7990_",
  "u_loop/_7991_",
  "u_loop/_7992_",
  "u_loop/_7993_",
  "u_loop/_7994_",
  "u_loop/_7995_",
  "u_loop/_7996_",
  "u_loop/_7997_",
  "u_loop/_7998_",
  "u_loop/_7999_",
  "u_loop/_8000_",
  "u_loop/_8001_",
  "u_loop/_8002_",
  "u_loop/_8003_",
  "u_loop/_8478_",
  "u_loop/_8479_",
  "u_loop/_8556_",
  "u_loop/_8557_",
  "u_loop/_8558_",
  "u_loop/_8559_",
]

# GENERATED FILES
[[rebuilt]]
committed = "signoff/btr_port_eco_frozen.toml"
built = "build/btr_port_eco/frozen_sections.toml"
