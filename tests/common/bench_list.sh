# ============================================================================
# bench_list.sh
# Bench file lists on another RTL folder
# ============================================================================

# bench_list RTL FILE... prints a file list of the bench's FILE... with RTL
# standing in for rtl/ in every RTL file and in the include folder. root is
# the repository's root.
bench_list() {
    local rtl=$1 file
    shift
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "+incdir+$rtl"
    for file in "$@"; do
        case "$file" in
            rtl/*)          echo "$rtl/${file#rtl/}" ;;
            "$root"/rtl/*)  echo "$rtl/${file#"$root"/rtl/}" ;;
            /*)             echo "$file" ;;
            *)              echo "$root/$file" ;;
        esac
    done
}
