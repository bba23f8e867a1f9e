# ECO STAGE, FIRST STEP: EXTRACTION
# Extracts the routed database named by ECO_SOURCE_DIR and writes its SPEF
# for flow/eco.tcl, then exits without writing the database. OpenRCX orders
# every net's wire as it extracts (on r5's routed database the encoding of
# 180,222 of 180,691 nets changed, and patch rectangles were dropped). A
# database written after that streamed with missing M2 patches, which the
# sign-off's layout-against-GDS comparison found (43 shapes on r5b_eco), so
# the stage that writes the database must not extract before it writes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
