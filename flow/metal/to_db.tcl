# the spliced DEF as the database that the final report and the GDS start from
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_FINAL_DEF)
source $::env(LAYOUT_NOISE_HOOK)
write_db $::env(METAL_DB)
