#!/usr/bin/env python3
"""Router scripts against OpenROAD's own commands"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

OPTION = re.compile(r"(?<![\w-])-[A-Za-z][A-Za-z0-9_]*")
VARIABLE = re.compile(r"^\$(?:::)?(\w+)$")

# Words of a command that hold a script or an expression, by position
SCRIPT_ARGUMENTS = {
    "while": ("expr", "script"),
    "for": ("script", "expr", "script", "script"),
    "catch": ("script",),
    "time": ("script",),
    "expr": ("expr",),
}
KINDS = ("openroad", "project proc", "tools hook proc", "tools hook variable", "tcl built-in", "namespace call",
         "object method call")
LAST_ARGUMENT_SCRIPT = {"foreach", "lmap", "tee", "with_output_to_variable"}


class Word:
    def __init__(self, text, kind, line, expand, subs, offset):
        self.text = text
        self.kind = kind
        self.line = line
        self.expand = expand
        self.subs = subs
        self.offset = offset


class Command:
    def __init__(self, words, line):
        self.words = words
        self.line = line


class TclParser:
    def __init__(self, text, first_line=1):
        self.text = text
        self.first_line = first_line

    def line_at(self, index):
        return self.first_line + self.text.count("\n", 0, index)

    def script(self, start=0, close=None):
        text = self.text
        index = start
        commands = []
        words = []
        command_line = None
        while index < len(text):
            char = text[index]
            if close and char == close and not words:
                return commands, index + 1
            if char in " \t\r":
                index += 1
                continue
            if char == "\\" and text.startswith("\\\n", index):
                index += 2
                continue
            if char in "\n;":
                if words:
                    commands.append(Command(words, command_line))
                    words = []
                index += 1
                continue
            if close and char == close:
                commands.append(Command(words, command_line))
                return commands, index + 1
            if not words and char == "#":
                while index < len(text) and text[index] != "\n":
                    index += 2 if text[index] == "\\" else 1
                continue
            if not words:
                command_line = self.line_at(index)
            word, index = self.word(index, close)
            words.append(word)
        if close:
            raise ValueError(f"line {self.line_at(start)}: no closing '{close}'")
        if words:
            commands.append(Command(words, command_line))
        return commands, index

    def word(self, index, close):
        text = self.text
        line = self.line_at(index)
        expand = False
        if text.startswith("{*}", index) and index + 3 < len(text) and text[index + 3] not in " \t\n;":
            expand = True
            index += 3
        if text[index] == "{":
            end = self.brace_end(index)
            return Word(text[index + 1:end], "brace", line, expand, [], index + 1), end + 1
        subs = []
        if text[index] == '"':
            index += 1
            start = index
            while index < len(text) and text[index] != '"':
                if text[index] == "\\":
                    index += 2
                elif text[index] == "[":
                    commands, index = self.script(index + 1, "]")
                    subs.append(commands)
                else:
                    index += 1
            return Word(text[start:index], "quote", line, expand, subs, start), index + 1
        start = index
        while index < len(text) and text[index] not in " \t\r\n;" and not (close and text[index] == close):
            if text[index] == "\\":
                index += 2
            elif text[index] == "[":
                commands, index = self.script(index + 1, "]")
                subs.append(commands)
            elif text.startswith("${", index):
                index = text.index("}", index) + 1
            else:
                index += 1
        return Word(text[start:index], "bare", line, expand, subs, start), index

    def brace_end(self, index):
        depth = 0
        text = self.text
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return index
            index += 1
        raise ValueError(f"line {self.line_at(index)}: no closing brace")

    def inner(self, word):
        """Parse a braced word as a script of its own"""
        return TclParser(word.text, word.line).script()[0]

    def expression(self, word):
        """Command substitutions inside an expression"""
        found = []
        index = 0
        text = word.text
        while index < len(text):
            if text[index] == "\\":
                index += 2
                continue
            if text[index] == "[":
                parser = TclParser(text, word.line)
                commands, index = parser.script(index + 1, "]")
                found.append(commands)
                continue
            index += 1
        return found


class Script:
    def __init__(self, path, root):
        self.path = path
        self.name = str(path.relative_to(root))
        text = path.read_text()
        self.commands = TclParser(text).script()[0]


def walk_commands(commands):
    for command in commands:
        yield command
        for word in command.words:
            for sub in word.subs:
                yield from walk_commands(sub)


def deep_commands(commands):
    """Every command, also those in braced words that may be scripts"""
    for command in walk_commands(commands):
        yield command
        for word in command.words[1:]:
            if word.kind == "brace":
                try:
                    inner = TclParser(word.text, word.line).script()[0]
                except ValueError:
                    continue
                yield from deep_commands(inner)


def find_definitions(scripts):
    """Procs, their script parameters and list variables, over every script"""
    procs = {}
    variables = defaultdict(list)
    pending = [(script.name, script.commands) for script in scripts]
    while pending:
        name, commands = pending.pop()
        for command in walk_commands(commands):
            words = command.words
            head = words[0].text
            if head == "proc" and len(words) == 4:
                parameters = [item.split()[0] for item in split_list(words[2].text) if item.split()]
                body = TclParser(words[3].text, words[3].line).script()[0]
                runs = set()
                for inner in deep_commands(body):
                    if inner.words[0].text in {"uplevel", "eval"}:
                        for word in inner.words[1:]:
                            match = VARIABLE.match(word.text)
                            if match and match.group(1) in parameters:
                                runs.add(parameters.index(match.group(1)))
                known = procs.get(words[1].text.lstrip(":"))
                if known:
                    runs |= known[1]
                forwards = set()
                if parameters[-1:] == ["args"]:
                    for inner in deep_commands(body):
                        if any(word.expand and word.text == "$args" for word in inner.words[1:]):
                            forwards.add(inner.words[0].text.lstrip(":"))
                procs[words[1].text.lstrip(":")] = (name, runs, len(parameters) - 1, forwards)
                pending.append((name, body))
            elif head == "set" and len(words) == 3:
                variables[words[1].text.lstrip(":")].append((name, words[2]))
            if head == "proc":
                continue
            for word in words[1:]:
                if word.kind == "brace":
                    try:
                        pending.append((name, TclParser(word.text, word.line).script()[0]))
                    except ValueError:
                        pass
    return procs, variables


def split_list(text):
    return [word.text for command in TclParser(text).script()[0] for word in command.words]


class Checker:
    def __init__(self, project_procs, hook_procs, hook_variables, project_variables, builtins):
        self.project_procs = project_procs
        self.hook_procs = hook_procs
        self.hook_variables = hook_variables
        self.project_variables = project_variables
        self.builtins = builtins
        self.kinds = Counter()
        self.uses = defaultdict(list)
        self.expansions = []

    def visit(self, commands, script):
        for command in commands:
            self.command(command, script)

    def word_subs(self, word, script):
        for sub in word.subs:
            self.visit(sub, script)

    def run_argument(self, word, script):
        """A word in a script position: braces hold a script, [list ...] one command"""
        if word.kind == "brace":
            self.visit(TclParser(word.text, word.line).script()[0], script)
        elif word.kind == "bare" and len(word.subs) == 1 and word.text.startswith("[list ") \
                and word.text.endswith("]"):
            listed = word.subs[0][0]
            self.kinds["tcl built-in"] += 1
            for inner in listed.words[1:]:
                self.word_subs(inner, script)
            self.command(Command(listed.words[1:], listed.line), script)
        else:
            self.word_subs(word, script)

    def expression(self, word, script):
        if word.kind == "brace":
            for commands in TclParser("", word.line).expression(word):
                self.visit(commands, script)
        else:
            self.word_subs(word, script)

    def command(self, command, script):
        words = command.words
        if not words:
            return
        head = words[0]
        name = head.text
        arguments = words[1:]
        self.word_subs(head, script)

        if name.startswith("$") or name.startswith("["):
            self.kinds["object method call"] += 1
            for word in arguments:
                self.word_subs(word, script)
            return

        bare = name.lstrip(":")
        if bare in self.project_procs:
            kind = "project proc"
        elif bare in self.hook_procs:
            kind = "tools hook proc"
        elif bare.split("::")[0] == "tcl" or bare in self.builtins:
            kind = "tcl built-in"
        elif "::" in bare:
            kind = "namespace call"
        else:
            kind = "openroad"
        self.kinds[kind] += 1

        script_positions = set()
        expression_positions = set()
        if kind == "project proc":
            script_positions = {index for index in self.project_procs[bare][1] if index < len(arguments)}
        elif bare == "if":
            position = 0
            expect = "expr"
            while position < len(arguments):
                text = arguments[position].text
                if expect == "expr":
                    expression_positions.add(position)
                    expect = "body"
                elif text == "then":
                    pass
                elif text == "elseif":
                    expect = "expr"
                elif text == "else":
                    pass
                else:
                    script_positions.add(position)
                position += 1
        elif bare in SCRIPT_ARGUMENTS:
            for position, role in enumerate(SCRIPT_ARGUMENTS[bare]):
                if position < len(arguments):
                    (script_positions if role == "script" else expression_positions).add(position)
            if bare == "expr":
                expression_positions = set(range(len(arguments)))
        elif bare in LAST_ARGUMENT_SCRIPT and arguments:
            script_positions = {len(arguments) - 1}
        elif bare == "switch":
            self.switch(arguments, script)
            return
        elif bare in {"proc", "namespace", "uplevel", "eval", "dict"}:
            script_positions = self.builtin_scripts(bare, arguments)

        for position, word in enumerate(arguments):
            if position in script_positions:
                self.run_argument(word, script)
            elif position in expression_positions:
                self.expression(word, script)
            else:
                self.word_subs(word, script)

        if kind == "openroad":
            self.record(bare, arguments, command.line, script)
        elif kind == "project proc" and self.project_procs[bare][3]:
            # Options handed on through args count for the commands that take them
            first = self.project_procs[bare][2]
            options = [(word.text, command.line, f"args of {bare}") for word in arguments[first:]
                       if word.kind == "bare" and OPTION.fullmatch(word.text)]
            for target in self.project_procs[bare][3]:
                if target not in self.project_procs and target not in self.hook_procs \
                        and target not in self.builtins and "::" not in target:
                    self.uses[target].append((script, command.line, options))

    def builtin_scripts(self, name, arguments):
        texts = [word.text for word in arguments]
        if name == "proc" and len(arguments) == 3:
            return {2}
        if name == "namespace" and texts[:1] == ["eval"]:
            return {len(arguments) - 1}
        if name in {"uplevel", "eval"} and arguments:
            return {len(arguments) - 1}
        if name == "dict" and texts[:1] and texts[0] in {"for", "map", "update", "with"}:
            return {len(arguments) - 1}
        return set()

    def switch(self, arguments, script):
        position = 0
        while position < len(arguments) and arguments[position].text.startswith("-"):
            position += 1
            if arguments[position - 1].text == "--":
                break
        for word in arguments[:position + 1]:
            self.word_subs(word, script)
        rest = arguments[position + 1:]
        if len(rest) == 1 and rest[0].kind == "brace":
            rest = [word for command in TclParser(rest[0].text, rest[0].line).script()[0] for word in command.words]
        for index, word in enumerate(rest):
            if index % 2 and word.text != "-":
                self.run_argument(word, script)

    def record(self, name, arguments, line, script):
        options = []
        for index, word in enumerate(arguments):
            if word.expand:
                match = VARIABLE.match(word.text)
                if len(word.subs) == 1 and word.text.startswith("[") and word.text.endswith("]") \
                        and word.subs[0] and word.subs[0][0].words[0].text.lstrip(":") in self.hook_procs:
                    continue
                if match:
                    options.extend(self.expand(match.group(1), name, line, script, set()))
                else:
                    self.expansions.append((script, line, name, word.text, "not a variable"))
                continue
            if word.kind == "bare" and OPTION.fullmatch(word.text):
                options.append((word.text, line, None))
        self.uses[name].append((script, line, options))

    def expand(self, variable, name, line, script, seen):
        if variable in seen or variable == "args":
            return []
        seen = seen | {variable}
        if variable in self.hook_variables:
            self.kinds["tools hook variable"] += 1
            return []
        definitions = self.project_variables.get(variable, [])
        if not definitions:
            self.expansions.append((script, line, name, "$" + variable, "no definition found"))
            return []
        options = []
        for where, value in definitions:
            words = []
            if value.kind == "brace":
                words = TclParser(value.text, value.line).script()[0]
                words = [w for c in words for w in c.words]
            elif value.kind == "bare" and value.text.startswith("[list ") and len(value.subs) == 1:
                words = value.subs[0][0].words[1:]
            else:
                self.expansions.append((script, line, name, "$" + variable, f"set from a value in {where}"))
                continue
            for word in words:
                match = VARIABLE.match(word.text)
                if word.expand and match:
                    options.extend(self.expand(match.group(1), name, line, script, seen))
                elif OPTION.fullmatch(word.text):
                    options.append((word.text, line, f"${variable} of {where}"))
        return options


def makefiles_from(root, top):
    """The Makefile and every makefile that it includes"""
    found = []
    pending = [top]
    while pending:
        path = pending.pop(0)
        if path in found or not (root / path).exists():
            continue
        found.append(path)
        for line in (root / path).read_text().splitlines():
            match = re.match(r"^-?include\s+([^#]+)", line)
            if match:
                for item in match.group(1).split():
                    if "$" not in item:
                        pending.append(item)
    return found


def router_scripts_from(root, makefiles):
    """Scripts that the makefiles hand to the router"""
    scripts = {}
    stage_names = set()
    templates = []
    for makefile in makefiles:
        text = (root / makefile).read_text().replace("\\\n", " ")
        text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        stage_names.update(re.findall(r"\$\(call run_stage,([\w-]+),", text))
        for match in re.finditer(r"\$\(PNR\)\s+(\S+)", text):
            target = match.group(1)
            if "$(1)" in target:
                templates.append((target, makefile))
            else:
                scripts.setdefault(target, makefile)
    for template, makefile in templates:
        for stage in sorted(stage_names):
            scripts.setdefault(template.replace("$(1)", stage), makefile)
    return scripts


def sourced_scripts(script):
    for command in walk_commands(script.commands):
        words = command.words
        if words[0].text == "source" and len(words) == 2 and words[1].kind == "bare" and "$" not in words[1].text:
            yield words[1].text


def query_openroad(names, openroad, work):
    """Ask OpenROAD's help about each command, and its argument parser where help has none"""
    query = Path(work) / "help.tcl"
    lines = [
        "proc declared_options {name depth} {",
        "    set origin [namespace origin $name]",
        "    if {![llength [info procs $origin]]} { return unknown }",
        "    set body [info body $origin]",
        "    set found {}",
        "    foreach {- keys flags} [regexp -all -inline {parse_key_args\\s+\\S+\\s+\\S+\\s+keys\\s+\\{([^\\}]*)\\}\\s+flags\\s+\\{([^\\}]*)\\}} $body] {",
        "        lappend found {*}$keys {*}$flags",
        "    }",
        "    if {[llength $found] || [regexp {parse_key_args} $body]} { return [list known {*}$found] }",
        "    if {[regexp {\\$args} $body] == 0} { return [list known] }",
        "    if {$depth > 0} {",
        "        set space [namespace qualifiers $origin]",
        "        foreach {- callee} [regexp -all -inline {\\[\\s*([\\w:]+)\\s+\"} $body] {",
        "            set target [namespace eval ${space}:: [list namespace which -command $callee]]",
        "            if {$target eq \"\"} continue",
        "            set inner [declared_options $target [expr {$depth - 1}]]",
        "            if {[lindex $inner 0] eq \"known\"} { return $inner }",
        "        }",
        "    }",
        "    return unknown",
        "}",
        "set child [interp create]",
        "puts \"@@builtins [lsort [$child eval {info commands}]]\"",
        "interp delete $child",
        "flush stdout",
    ]
    for name in sorted(names):
        lines += [
            f"puts \"@@help {name} [llength [info commands {name}]]\"",
            "flush stdout",
            f"help {name}",
            "flush stdout",
            f"if {{[llength [info commands {name}]]}} {{ puts \"@@declared {name} [declared_options {name} 2]\" }}",
            "puts \"@@end\"",
            "flush stdout",
        ]
    lines.append("puts \"@@complete\"")
    query.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(query)],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"OpenROAD could not be run: {error}")
    output = result.stdout
    if result.returncode != 0 or "@@complete" not in output:
        raise RuntimeError(f"OpenROAD exited {result.returncode} before its help was read:\n"
                           + (result.stdout + result.stderr)[-2000:])
    return output


def parse_help(output, names):
    builtins_match = re.search(r"^@@builtins (.*)$", output, re.M)
    if not builtins_match or len(builtins_match.group(1).split()) < 50:
        raise RuntimeError("OpenROAD listed no Tcl built-ins")
    builtins = set(builtins_match.group(1).split())
    entries = {}
    for match in re.finditer(r"^@@help (\S+) (\d+)\n(.*?)^@@end$", output, re.M | re.S):
        name, exists, body = match.group(1), match.group(2) == "1", match.group(3)
        declared = None
        declared_match = re.search(r"^@@declared \S+ (.*)$", body, re.M)
        if declared_match:
            body = body[:declared_match.start()]
            fields = declared_match.group(1).split()
            declared = None if fields[:1] == ["unknown"] else set(fields[1:])
        text = body.strip()
        if re.search(rf"no commands match '{re.escape(name)}'", text):
            entries[name] = {"help": None, "exists": exists, "declared": declared}
            continue
        if not re.match(rf"^{re.escape(name)}(\s|$)", text):
            raise RuntimeError(f"help {name} gave text that is not its usage: {text[:200]!r}")
        entries[name] = {"help": set(OPTION.findall(text[len(name):])), "exists": exists, "declared": declared}
    missing = set(names) - set(entries)
    if missing:
        raise RuntimeError(f"no help read for {', '.join(sorted(missing))}")
    return builtins, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="repository checkout")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--extra", action="append", default=[],
                        help="check this script as well, such as a copy of a stage script")
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()

    # Find the router's scripts
    makefiles = makefiles_from(root, arguments.makefile)
    names = router_scripts_from(root, makefiles)
    print(f"router commands: {len(makefiles)} makefiles read, {len(names)} scripts handed to the router: "
          + " ".join(sorted(names)))
    for pattern in ("flow/*.tcl", "scripts/*.tcl", "tests/**/*.tcl"):
        for path in sorted(root.glob(pattern)):
            names.setdefault(str(path.relative_to(root)), pattern)
    for item in arguments.extra:
        names[os.path.relpath(Path(item).absolute(), root)] = "command line"
    failures = []
    scripts = {}
    pending = sorted(names)
    hook_paths = set()
    while pending:
        name = pending.pop(0)
        if name in scripts:
            continue
        if name.startswith("tools/"):
            hook_paths.add(name)
            continue
        path = root / name
        if not path.exists():
            failures.append(f"{name}: named by {names.get(name, 'a source line')} but missing")
            continue
        try:
            scripts[name] = Script(path, root)
        except ValueError as error:
            failures.append(f"{name}: not parsed: {error}")
            continue
        for sourced in sourced_scripts(scripts[name]):
            if sourced not in names:
                names[sourced] = f"source in {name}"
                pending.append(sourced)
    hooks = []
    for name in sorted(hook_paths):
        try:
            hooks.append(Script(root / name, root))
        except ValueError as error:
            failures.append(f"{name}: not parsed: {error}")
    print(f"router commands: {len(scripts)} scripts to check, {len(hooks)} tools files read as hooks")

    # Procs of the files that the constraints source
    # The router scripts read the constraints, and a helper that these source
    # defines procs of its own that the scripts may call.
    helper_paths = []
    pending = sorted(str(path.relative_to(root)) for path in root.glob("constraints/*.sdc"))
    while pending:
        name = pending.pop(0)
        path = Path(name) if Path(name).is_absolute() else root / name
        if name in helper_paths:
            continue
        if not path.exists():
            failures.append(f"{name}: sourced by the constraints but missing")
            continue
        helper_paths.append(name)
        try:
            for sourced in sourced_scripts(Script(path, path.parent)):
                pending.append(sourced)
        except ValueError as error:
            failures.append(f"{name}: not parsed: {error}")
    helpers = [Script(Path(name), Path(name).parent) for name in helper_paths if Path(name).is_absolute()]
    helper_procs = {name.split("::")[-1] for name in find_definitions(helpers)[0]}
    print(f"router commands: {len(helper_procs)} procs of the constraints' helper "
          f"({', '.join(name for name in helper_paths if Path(name).is_absolute()) or 'none'})")

    # Gather the definitions
    project_procs, project_variables = find_definitions(scripts.values())
    hook_procs, hook_variables = find_definitions(hooks)
    hook_procs = {name: value for name, value in hook_procs.items() if name not in project_procs}
    project_procs.update({name: ("constraints", set(), 0, set()) for name in helper_procs
                          if name not in project_procs and name not in hook_procs})

    # Collect the candidate commands
    first = Checker(project_procs, hook_procs, hook_variables, project_variables, set())
    for script in scripts.values():
        first.visit(script.commands, script.name)
    candidates = set(first.uses)

    # Ask OpenROAD
    with tempfile.TemporaryDirectory() as work:
        try:
            output = query_openroad(candidates, arguments.openroad, work)
            builtins, entries = parse_help(output, candidates)
        except RuntimeError as error:
            print(f"router commands: FAIL, {error}")
            return 2

    # Check every script
    total = Counter()
    findings_total = 0
    for name in sorted(scripts):
        checker = Checker(project_procs, hook_procs, hook_variables, project_variables, builtins)
        checker.visit(scripts[name].commands, name)
        findings = []
        checked = 0
        for command, uses in sorted(checker.uses.items()):
            entry = entries[command]
            for _, line, options in uses:
                checked += 1
                if entry["help"] is None and not entry["exists"]:
                    findings.append(f"{name}:{line}: {command} is not an OpenROAD command")
                    continue
                known = entry["help"] if entry["help"] is not None else entry["declared"]
                for option, option_line, source in options:
                    where = f" (from {source})" if source else ""
                    if known is None:
                        findings.append(f"{name}:{option_line}: {command} {option}{where} can't be checked, "
                                        "OpenROAD has no help or argument list for it")
                    elif option not in known:
                        findings.append(f"{name}:{option_line}: {command} {option}{where} is not an option "
                                        "of OpenROAD's " + command)
        hidden = sorted({c for c in checker.uses if entries[c]["help"] is None and entries[c]["exists"]})
        counts = dict(checker.kinds)
        counts["openroad"] = checked
        total.update(counts)
        summary = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in KINDS)
        print(f"{name}: {summary}")
        if hidden:
            print(f"{name}: OpenROAD commands without help, options from their own argument lists: "
                  + ", ".join(hidden))
        for script, line, command, text, reason in checker.expansions:
            print(f"{name}:{line}: {command} {{*}}{text} not resolved ({reason})")
        for finding in sorted(set(findings), key=lambda f: (int(f.split(":")[1]), f)):
            print(f"  {finding}")
        findings_total += len(set(findings))
    for failure in failures:
        print(f"router commands: {failure}")

    # Total
    print("router commands: total " + ", ".join(f"{total.get(kind, 0)} {kind}" for kind in
          KINDS))
    if findings_total or failures:
        print(f"router commands: FAIL, {findings_total} commands or options outside OpenROAD, "
              f"{len(failures)} scripts not read")
        return 1
    print(f"router commands: PASS, {len(scripts)} scripts keep to OpenROAD's commands and options")
    return 0


if __name__ == "__main__":
    sys.exit(main())
