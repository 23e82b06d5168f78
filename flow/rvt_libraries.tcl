foreach corner $corners {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach name [list \
    asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_RVT_${suffix}_nldm_211120.lib.gz \
    asap7sc7p5t_AO_RVT_${suffix}_nldm_211120.lib.gz \
    asap7sc7p5t_OA_RVT_${suffix}_nldm_211120.lib.gz] {
    read_liberty -corner $corner $lib_dir/$name
  }
}
