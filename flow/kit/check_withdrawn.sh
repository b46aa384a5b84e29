#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh
# Fails where a withdrawn macro appears in a view
# ============================================================================

set -u

list="$(dirname "$0")/withdrawn.txt"
names=$(grep -v -e '^#' -e '^[[:space:]]*$' "$list" 2>/dev/null)
if [ -z "$names" ]; then
    echo "check_withdrawn: no names in $list" >&2
    exit 2
fi
if [ $# -eq 0 ]; then
    echo "usage: check_withdrawn.sh FILE_OR_FOLDER..." >&2
    exit 2
fi

found=0
searched=0
unreadable=0

# File names and contents, compressed views included
search_file() {
    local file=$1 name
    searched=$((searched + 1))
    if [ ! -r "$file" ]; then
        echo "check_withdrawn: cannot read $file" >&2
        unreadable=1
        return
    fi
    for name in $names; do
        case "$(basename "$file")" in
            *"$name"*)
                echo "withdrawn $name: file name $file"
                found=1
                continue ;;
        esac
        case "$file" in
            *.gz) zcat -f -- "$file" | grep -a -q -F -- "$name" ;;
            *)    grep -a -q -F -- "$name" "$file" ;;
        esac
        if [ $? -eq 0 ]; then
            echo "withdrawn $name: named in $file"
            found=1
        fi
    done
}

for path in "$@"; do
    if [ -d "$path" ]; then
        while IFS= read -r -d '' file; do
            search_file "$file"
        done < <(find -L "$path" -type f -print0)
    elif [ -e "$path" ]; then
        search_file "$path"
    else
        echo "check_withdrawn: no such path $path" >&2
        unreadable=1
    fi
done

# A path that could not be searched fails apart from a find (exit 2, not 1)
if [ "$unreadable" -ne 0 ] || [ "$searched" -eq 0 ]; then
    echo "check_withdrawn: FAIL, $searched files searched, some paths could not be read" >&2
    exit 2
fi
if [ "$found" -ne 0 ]; then
    echo "check_withdrawn: FAIL, withdrawn macro present ($searched files searched)"
    exit 1
fi
echo "check_withdrawn: PASS, $searched files searched"
