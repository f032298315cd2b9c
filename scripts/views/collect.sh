#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# collect.sh : copy the hand-off views of each level
# ---------------------------------------------------------------------------
set -euo pipefail

build=$1
out=$2
shift 2
revisions=("$@")
levels=(${LEVELS:?from make})
blocks=(${BLOCKS:?from make})

is_block() {
  [[ " ${blocks[*]} " == *" $1 "* ]]
}

# views REVISION LEVEL: one line per view, its source and its name
views() {
  local revision=$1 level=$2
  local root=$build/$level mode_name=$level
  if [ "$revision" = b0 ]; then
    root=$build/b0/$level
    mode_name=$level.b0
  fi

  echo "$root/final/final.gds $level.gds"
  if is_block "$level"; then
    echo "$root/handoff/$level.lef $level.lef"
    for corner in ss tt ff; do
      echo "$root/handoff/${level}_$corner.lib ${level}_$corner.lib"
    done
  fi
  echo "$root/final/final.v $level.v"
  echo "$root/final/final.spef $level.spef"
  for mode in func shift; do
    echo "$root/handoff/$mode_name.$mode.sdc $mode_name.$mode.sdc"
  done
}

level_root() {
  if [ "$1" = b0 ]; then echo "$build/b0/$2"; else echo "$build/$2"; fi
}

# Output of scripts/signoff.sh for one level, its last line the verdict
verdict_file() {
  if [ "$1" = b0 ]; then echo "$build/signoff/${2}_b0.txt"; else echo "$build/signoff/$2.txt"; fi
}

# ---------------------------------------------------------------------------
# Missing and stale views
# ---------------------------------------------------------------------------
problems=()
for revision in "${revisions[@]}"; do
  for level in "${levels[@]}"; do
    root=$(level_root "$revision" "$level")

    # Stage stamps. A stage deletes its stamp when it starts and writes it
    # again only when it ends well.
    for stamp in $root/final/final.sha $root/handoff/handoff.sha; do
      [ -f "$stamp" ] || problems+=("missing  $stamp (stage not completed)")
    done

    # Sign-off verdict of this database. An open verdict (every miss on the
    # pending list) is handed off and written to the manifest; a failed,
    # missing or older one stops the copy.
    verdict_file=$(verdict_file "$revision" "$level")
    if [ ! -f "$verdict_file" ]; then
      problems+=("missing  $verdict_file (signoff run not done)")
    elif [ "$verdict_file" -ot "$root/final/final.odb" ]; then
      problems+=("stale    $verdict_file is older than $root/final/final.odb")
    elif ! tail -n 1 "$verdict_file" | grep -Eq '^SIGNOFF (PASS|OPEN)'; then
      problems+=("failed   $verdict_file: $(tail -n 1 "$verdict_file")")
    fi

    # Views
    while read -r source name; do
      if [ ! -f "$source" ]; then
        problems+=("missing  $source")
        continue
      fi
      if [[ $name == *.lef || $name == *.lib || $name == *.sdc ]] && [ "$source" -ot "$root/final/final.odb" ]; then
        problems+=("stale    $source is older than $root/final/final.odb")
      fi
    done < <(views "$revision" "$level")

    # Partition layouts in the top. The top's GDS holds copies of them from
    # the day it was streamed.
    if ! is_block "$level" && [ -f "$root/final/final.gds" ]; then
      for block in "${blocks[@]}"; do
        block_gds=$(level_root "$revision" "$block")/final/final.gds
        if [ "$root/final/final.gds" -ot "$block_gds" ]; then
          problems+=("stale    $root/final/final.gds is older than $block_gds")
        fi
      done
    fi
  done
done

if [ ${#problems[@]} -gt 0 ]; then
  echo "views: nothing copied, these files of ${revisions[*]} are missing or stale:"
  printf '  %s\n' "${problems[@]}"
  exit 1
fi

# ---------------------------------------------------------------------------
# Copies and manifest
# ---------------------------------------------------------------------------
for revision in "${revisions[@]}"; do
  # Staging folder, swapped in whole
  staging=$out/.$revision.new
  rm -rf "$staging"

  for level in "${levels[@]}"; do
    mkdir -p "$staging/$level"
    while read -r source name; do
      cp -p "$source" "$staging/$level/$name"
    done < <(views "$revision" "$level")
  done

  # Manifest and verdicts
  (cd "$staging" && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | xargs sha256sum > MANIFEST)
  for level in "${levels[@]}"; do
    echo "$level $(tail -n 1 "$(verdict_file "$revision" "$level")")"
  done > "$staging/VERDICTS"

  rm -rf "${out:?}/$revision"
  mv "$staging" "$out/$revision"
  echo "views: $revision written to $out/$revision ($(wc -l < "$out/$revision/MANIFEST") files, MANIFEST)"
done
