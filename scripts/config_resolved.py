#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tomllib


class ConfigError(Exception):
    pass


def read_text(path, revision):
    if revision is None:
        with open(path, "rb") as handle:
            return handle.read()
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True)
    if result.returncode != 0:
        raise ConfigError(f"{path} is not in {revision}: {result.stderr.decode().strip()}")
    return result.stdout


def merge(into, table, where):
    for key, value in table.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, f"{where}.{key}")
        else:
            raise ConfigError(f"{where}.{key} is set twice")


# Includes add up, as sign-off reads them: tables join, arrays of tables
# append and no key may be set twice.
def resolve(path, revision, seen=()):
    if path in seen:
        raise ConfigError(f"{path} includes itself")
    table = tomllib.loads(read_text(path, revision).decode())
    includes = table.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    resolved = {}
    for include in includes:
        merge(resolved, resolve(include, revision, seen + (path,)), include)
    merge(resolved, table, path)
    return resolved


# Arrays of tables compare as sets, since the include order may differ.
def canonical(value):
    if isinstance(value, dict):
        return {key: canonical(item) for key, item in sorted(value.items())}
    if isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        return sorted((canonical(item) for item in value), key=lambda item: json.dumps(item, sort_keys=True))
    if isinstance(value, list):
        return [canonical(item) for item in value]
    return value


def main():
    parser = argparse.ArgumentParser(description="Compare a sign-off configuration, includes resolved, "
                                     "with its state at a git revision.")
    parser.add_argument("configs", nargs="+", metavar="CONFIG")
    parser.add_argument("--against", required=True, help="git revision to compare with")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.configs:
        try:
            now = canonical(resolve(path, None))
            then = canonical(resolve(path, arguments.against))
        except (OSError, ConfigError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        if now == then:
            print(f"PASS {path}: resolved configuration equal to {arguments.against}'s "
                  f"({len(json.dumps(now))} characters)")
            continue
        failed += 1
        for key in sorted(set(now) | set(then)):
            if now.get(key) != then.get(key):
                print(f"FAIL {path}: {key} differs from {arguments.against}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
