# Recipes that the tile's and the top's make files share

# DIR is the level's build folder and ENV its environment.
# $(call level_route,DIR,ENV,THREADS)
level_route = /usr/bin/time -f "route: %e s, %M kB" -a -o $(1)/run_times.txt env $(2) \
  OMP_NUM_THREADS=$(3) openroad -no_init -no_splash -exit -threads $(3) \
  -log $(1)/route.log $(PROJECT_ROOT)/flow/common/route.tcl

# $(call level_final,DIR,ENV)
level_final = /usr/bin/time -f "final: %e s, %M kB" -a -o $(1)/run_times.txt env $(2) \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(1)/final.log \
  $(PROJECT_ROOT)/flow/common/final.tcl

# The layer map's LEF paths count from the DEF's folder, so the technology file is written
# there.
# $(call level_klayout_tech,DIR,PLATFORM,LEFS)
level_klayout_tech = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(2)/KLayout/asap7.lyt \
  --output $@ --lef-files $(3) --reference-dir $(1)

# The fakeram and fakeregfile macros have no layout and stay empty cells.
# $(call level_gds,DESIGN,GDS_FILES), run in the level's build folder
level_gds = GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz \
  -rd design_name=$(1) -rd in_def=final.def -rd in_files="$(2)" -rd seal_file= \
  -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail gds.log; false)
