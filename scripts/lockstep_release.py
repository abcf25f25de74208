#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

MODULE = re.compile(r'^\s*module\s+([A-Za-z_]\w*)', re.M)
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)(?:\s*#\s*\(|\s+[A-Za-z_]\w*\s*\()', re.M)
KEYWORDS = {'always', 'assign', 'begin', 'case', 'else', 'end', 'for', 'function', 'generate', 'genvar', 'if',
            'initial', 'inout', 'input', 'integer', 'localparam', 'logic', 'module', 'output', 'parameter', 'reg',
            'return', 'task', 'while', 'wire'}
# state outside an instance, which the two copies' instances of a model would share
OUTPUT = re.compile(r'^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)', re.M)
SHARED_STATE = re.compile(r'\$root\b|\$(readmem|writemem|fopen|fwrite|fscanf)\w*|^\s*(package|class|import)\b', re.M)


class Failure(Exception):
    pass


def git(*words):
    result = subprocess.run(['git', *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure('git %s: %s' % (' '.join(words), result.stderr.strip() or 'exit %d' % result.returncode))
    return result.stdout


def without_comments(text):
    return re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)


def modules(texts):
    return {name for text in texts for name in MODULE.findall(without_comments(text))}


def instanced(texts):
    return {name for text in texts for name in INSTANCE.findall(without_comments(text))} - KEYWORDS


def outputs(texts, top):
    for text in texts:
        text = without_comments(text)
        found = re.search(r'^\s*module\s+%s\b(.*?)\);' % top, text, re.M | re.S)
        if found:
            return OUTPUT.findall(found.group(1))
    raise Failure('no module %s' % top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--commit', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--output', required=True, metavar='DIR')
    parser.add_argument('--design', default='design.json', help='the current design, whose modules must not be named')
    parser.add_argument('--models', nargs='+', required=True, metavar='FILE')
    args = parser.parse_args()

    try:
        commit = git('rev-parse', '--verify', '--quiet', args.commit + '^{commit}').strip()
        try:
            design = json.loads(git('show', '%s:design.json' % commit))
        except json.JSONDecodeError as error:
            raise Failure('design.json at %s: %s' % (commit, error))
        files = design.get('files') or []
        top = design.get('top')
        if not files or not top:
            raise Failure('design.json at %s lists no files or no top' % commit)
        texts = {}
        for path in files:
            texts[path] = git('show', '%s:%s' % (commit, path))
            if not texts[path].strip():
                raise Failure('%s is empty at %s' % (path, commit))

        # renamed copy
        own = modules(texts.values())
        if top not in own:
            raise Failure('no module %s in the files of %s' % (top, commit))
        pattern = re.compile(r'\b(%s)\b' % '|'.join(sorted(own, key=len, reverse=True)))
        renamed = {path: pattern.sub(lambda match: args.prefix + match.group(1), text) for path, text in texts.items()}

        # the current RTL's modules must not be reached from the copy
        with open(args.design) as handle:
            current_files = json.load(handle)['files']
        current_texts = []
        for path in current_files:
            with open(path) as handle:
                current_texts.append(handle.read())
        current = modules(current_texts)
        copy_modules = modules(renamed.values())
        for path, text in renamed.items():
            left = sorted(set(re.findall(r'\b(%s)\b' % '|'.join(current), without_comments(text))))
            if left:
                raise Failure('%s of the copy still names %s' % (path, ', '.join(left)))
        ports = outputs(texts.values(), top)
        if not ports or ports != outputs(current_texts, top):
            raise Failure('the output ports of %s differ from those of the current RTL' % top)
        if copy_modules & current:
            raise Failure('the copy declares %s, as the current RTL does' % ', '.join(sorted(copy_modules & current)))

        # shared models: each declared once, never by either RTL, and holding no state outside an instance. A
        # module that no model declares is left to the simulator, which refuses it only where it is elaborated
        model_texts = {}
        declared = {}
        for path in args.models:
            with open(path) as handle:
                model_texts[path] = handle.read()
            for name in modules([model_texts[path]]):
                declared.setdefault(name, []).append(path)
        shared = sorted(instanced(renamed.values()) - copy_modules)
        for name in shared:
            if len(declared.get(name, [])) > 1:
                raise Failure('%s, instanced by the copy, is declared in %s' % (name, ' and '.join(declared[name])))
        absent = [name for name in shared if name not in declared]
        shared = [name for name in shared if name in declared]
        clash = sorted((copy_modules | current) & set(declared))
        if clash:
            raise Failure('the models declare %s, a module of the RTL' % ', '.join(clash))
        for path, text in model_texts.items():
            found = SHARED_STATE.search(without_comments(text))
            if found:
                raise Failure('%s holds state outside its instances (%s)' % (path, found.group(0).strip()))
    except (Failure, OSError, KeyError) as error:
        print('lockstep release: FAIL (%s)' % error)
        return 1

    os.makedirs(os.path.join(args.output, 'rtl'), exist_ok=True)
    listing = []
    for path in files:
        target = os.path.join(args.output, 'rtl', os.path.basename(path))
        with open(target, 'w') as handle:
            handle.write(renamed[path])
        listing.append(target)
    with open(os.path.join(args.output, 'files.txt'), 'w') as handle:
        handle.write(''.join(line + '\n' for line in listing))
    with open(os.path.join(args.output, 'outputs.txt'), 'w') as handle:
        handle.write(''.join(name + '\n' for name in ports))
    print('lockstep release: %d files of %s, %d modules renamed to %s*, shared models %s%s' % (
        len(listing), commit[:7], len(copy_modules), args.prefix, ', '.join(shared),
        ', in no model %s' % ', '.join(absent) if absent else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
