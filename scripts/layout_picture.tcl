# Writes a picture of a placed or routed level: LEF_FILES, DEF_FILE and IMAGE from the environment.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.45 $::env(IMAGE)
