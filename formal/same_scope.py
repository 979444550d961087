#!/usr/bin/env python3
"""Check that two releases' RTL differ only inside one module's subtree.

    same_scope.py OLD_DIR NEW_DIR ROOT

OLD_DIR and NEW_DIR hold the RTL files of the older and the newer release,
each with its sim/ folder. The files of both must have the same names. A file
that differs defines modules that the change may touch; each of them other
than ROOT must be named only in files that differ, and ROOT only in files
that are the same in both. Every module outside ROOT's subtree is then defined
by the same text in both releases, and ROOT is instantiated by the same text,
so a proof that ROOT keeps its function carries over to the top.
"""
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def files(folder):
    root = pathlib.Path(folder)
    found = {str(p.relative_to(root)): p.read_text() for p in sorted(root.glob("*.sv"))}
    found.update({str(p.relative_to(root)): p.read_text() for p in sorted(root.glob("sim/*.sv"))})
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    old, new, root = files(sys.argv[1]), files(sys.argv[2]), sys.argv[3]
    if not old or set(old) != set(new):
        sys.exit(f"same_scope.py: the file lists differ: {sorted(set(old) ^ set(new)) or 'no files'}")
    changed = sorted(name for name in old if old[name] != new[name])
    same = sorted(name for name in old if old[name] == new[name])
    if not changed:
        sys.exit("same_scope.py: no file differs")

    problems = []
    for release, texts in (("older", old), ("newer", new)):
        code = {name: COMMENT.sub("", text) for name, text in texts.items()}
        touched = {module: name for name in changed for module in MODULE.findall(code[name])}
        if root not in touched:
            problems.append(f"{root} is not defined in a file that differs ({release} release)")
        for module, home in sorted(touched.items()):
            word = re.compile(rf"\b{module}\b")
            users = [name for name in texts if name != home and word.search(code[name])]
            if module == root:
                problems += [f"{root} is named in {name}, which differs ({release})" for name in users
                             if name in changed]
            else:
                problems += [f"{module} of {home} is named in {name}, which is the same in both ({release})"
                             for name in users if name in same]
    if problems:
        sys.exit("same_scope.py: " + "; ".join(problems))
    print(f"same_scope.py: {len(changed)} of {len(old)} files differ ({', '.join(changed)}); "
          f"outside them only {root} is named, from files that are the same")


if __name__ == "__main__":
    main()
