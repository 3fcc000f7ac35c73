#!/bin/bash
# Saves the finished slice's views for the top into the tree, or compares the saved ones with a
# slice's views built again.
#   slice_views.sh save SOURCE BUILT_DIR SAVED_DIR   SOURCE names the views' generator, run and commit
#   slice_views.sh check "" BUILT_DIR SAVED_DIR      fails unless every saved view, without its first
#                                                    line, equals the built one
# Each saved view starts with one comment line that names its source, so the views of the LEF and
# of the three Liberty corners are the built files with that line in front.
set -u
mode=$1
source=$2
built=$3
saved=$4
views="qee_slice.lef qee_slice_ss.lib qee_slice_tt.lib qee_slice_ff.lib"

case $mode in
save)
    if [ -z "$source" ]; then
        echo "slice_views.sh: name the source of the views (SLICE_VIEW_SOURCE)" >&2
        exit 1
    fi
    mkdir -p "$saved"
    for view in $views; do
        if [ ! -s "$built/$view" ]; then
            echo "slice_views.sh: $built/$view is missing or empty" >&2
            exit 1
        fi
        line="Generated from $source and saved by flow/scripts/slice_views.sh; not edited by hand."
        case $view in
        *.lef) header="# $line" ;;
        *) header="/* $line */" ;;
        esac
        { echo "$header"; cat "$built/$view"; } > "$saved/$view"
        echo "saved $saved/$view"
    done
    ;;
check)
    failed=0
    for view in $views; do
        if [ ! -s "$built/$view" ] || [ ! -s "$saved/$view" ]; then
            echo "FAIL $view: built or saved view missing"
            failed=1
        elif ! head -n 1 "$saved/$view" | grep -q '^\(# \|/\* \)Generated from .* and saved by flow/scripts/slice_views.sh'; then
            echo "FAIL $view: saved view has no generator line"
            failed=1
        elif tail -n +2 "$saved/$view" | cmp -s - "$built/$view"; then
            echo "PASS $view"
        else
            echo "FAIL $view: saved view differs from the built one"
            failed=1
        fi
    done
    exit $failed
    ;;
*)
    echo "slice_views.sh: mode is save or check, not $mode" >&2
    exit 1
    ;;
esac
