#!/usr/bin/env bash
# =============================================================================
# platform.sh   Unpack the ASAP7 Liberty views for a run
# =============================================================================
# Usage: platform.sh OUTPUT_DIR
set -euo pipefail

kit=$FLOW_HOME/platforms/asap7
out=$1
mkdir -p "$out/lib"

# Standard cells, every Vt and corner
for corner in SS TT FF; do
  for vt in LVT RVT SLVT; do
    for group in AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120; do
      name=${group%:*}
      gunzip -c "$kit/lib/NLDM/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${group#*:}.lib.gz" \
        > "$out/lib/asap7sc7p5t_${name}_${vt}_${corner}.lib"
    done
    cp "$kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" \
       "$out/lib/asap7sc7p5t_SEQ_${vt}_${corner}.lib"
  done
done

# SRAM macros have a typical view only. Each corner gets a copy under its own
# library name, because OpenSTA keeps one library of a name.
for macro in fakeregfile_128x64 fakeram_256x128 fakeram_256x64; do
  cp "$kit/lib/NLDM/$macro.lib" "$out/lib/$macro.lib"
  for corner in SS TT FF; do
    sed "1s/library *( *$macro *)/library (${macro}_$corner)/" "$kit/lib/NLDM/$macro.lib" \
      > "$out/lib/${macro}_$corner.lib"
  done
done

# One combinational library a corner for ABC
for corner in SS TT FF; do
  python3 "$(dirname "$0")/merge_lib.py" asap7sc7p5t_LVT_$corner "$out/lib/merged_LVT_$corner.lib" \
    "$out"/lib/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE}_LVT_$corner.lib
done
