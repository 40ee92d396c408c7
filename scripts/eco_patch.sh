#!/bin/sh
# =============================================================================
# eco_patch.sh: move an ECO's patches into the tree and back
# =============================================================================

set -eu

if [ $# -ne 2 ]; then
    echo "usage: eco_patch.sh edit|save ECO_FOLDER" >&2
    exit 2
fi
action=$1
eco=$2

# rtl.patch holds rtl/, bench.patch the testbench, model, cases and designs,
# each made by git diff against the checked-in frozen files
rtl_paths="rtl"
bench_paths="tb model tests/cases designs design.json"

changed() {
    ! git diff --quiet -- $rtl_paths $bench_paths \
        || [ -n "$(git ls-files --others --exclude-standard -- $rtl_paths $bench_paths)" ]
}

case $action in
    edit)
        if changed; then
            echo "eco_patch: the frozen files have uncommitted changes" >&2
            exit 1
        fi
        for patch in "$eco"/*.patch; do
            git apply --whitespace=nowarn "$patch"
        done
        ;;
    save)
        # Saving an unchanged tree would write empty patches over the ECO
        if ! changed; then
            echo "eco_patch: the frozen files hold no change, so there is nothing to save" >&2
            exit 1
        fi
        git add -N -- $rtl_paths $bench_paths
        git diff --binary -- $rtl_paths > "$eco/rtl.patch"
        git diff --binary -- $bench_paths > "$eco/bench.patch"
        for patch in "$eco/rtl.patch" "$eco/bench.patch"; do
            if [ ! -s "$patch" ]; then
                rm -f "$patch"
            fi
        done
        git diff --name-only --diff-filter=A -- $rtl_paths $bench_paths | xargs -r git rm -q --cached --
        git checkout -- $rtl_paths $bench_paths
        git ls-files --others --exclude-standard -- $rtl_paths $bench_paths | xargs -r rm -f --
        ;;
    *)
        echo "usage: eco_patch.sh edit|save ECO_FOLDER" >&2
        exit 2
        ;;
esac
