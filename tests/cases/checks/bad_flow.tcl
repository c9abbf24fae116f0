set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
place_pins -hor_layers M6 -ver_layers M7 -min_distance 0.192
define_pdn_grid -name core -voltage_domains CORE -pins M5
